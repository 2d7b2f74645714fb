`timescale 1ns/1ps

module dtof_xprop_tb;

    localparam real PERIOD = 12.0;
    localparam int TIMEOUT_CYCLES = 20000;

    logic        clk = 1'b0;
    logic        rst_n;
    logic [3:0]  ev_valid;
    logic [3:0]  ev_ready;
    logic [15:0] ev_data [4];
    logic        cmd_valid;
    logic        cmd_ready;
    logic [15:0] cmd_data;
    logic        hist_valid;
    logic        hist_ready;
    logic [31:0] hist_data;
    logic        hist_last;
    logic        scan_en;
    logic [9:0]  scan_in;
    logic [9:0]  scan_out;

    dtof_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .ev0_valid (ev_valid[0]),
        .ev0_ready (ev_ready[0]),
        .ev0_data  (ev_data[0]),
        .ev1_valid (ev_valid[1]),
        .ev1_ready (ev_ready[1]),
        .ev1_data  (ev_data[1]),
        .ev2_valid (ev_valid[2]),
        .ev2_ready (ev_ready[2]),
        .ev2_data  (ev_data[2]),
        .ev3_valid (ev_valid[3]),
        .ev3_ready (ev_ready[3]),
        .ev3_data  (ev_data[3]),
        .cmd_valid (cmd_valid),
        .cmd_ready (cmd_ready),
        .cmd_data  (cmd_data),
        .hist_valid(hist_valid),
        .hist_ready(hist_ready),
        .hist_data (hist_data),
        .hist_last (hist_last),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = !clk;

    // control outputs, checked in every cycle once reset has acted
    // xor reduction is used because $isunknown of a concatenation reads 1 in icarus 13
    logic  checking = 1'b0;
    int    cycle = 0;
    string step = "the clear";

    always @(negedge clk) begin
        cycle <= cycle + 1;
        if (checking && ^{ev_ready, cmd_ready, hist_valid, hist_last, scan_out} === 1'bx) begin
            $display("XPROP FAIL: cycle %0d: unknown control output ev_ready=%b cmd_ready=%b hist_valid=%b hist_last=%b scan_out=%b",
                     cycle, ev_ready, cmd_ready, hist_valid, hist_last, scan_out);
            $fatal(1);
        end
        if (checking && hist_valid === 1'b1 && ^hist_data === 1'bx) begin
            $display("XPROP FAIL: cycle %0d: hist_data=%h has unknown bits", cycle, hist_data);
            $fatal(1);
        end
        if (cycle > TIMEOUT_CYCLES) begin
            $display("XPROP FAIL: no progress after %0d cycles, waiting for %0s", cycle, step);
            $fatal(1);
        end
    end

    // histogram port, always ready
    int          words = 0;
    logic [31:0] header;
    int          header_count = 0;
    int          count_total = 0;
    int          dump_nonzero = 0;
    logic        packet_done = 1'b0;

    always @(negedge clk) begin
        packet_done <= 1'b0;
        if (hist_valid === 1'b1 && hist_ready) begin
            if (words == 0) begin
                header <= hist_data;
                header_count <= header_count + 1;
            end else if (header[15:12] == 4'h1) begin
                count_total <= count_total + hist_data[15:0] + hist_data[31:16];
            end else if (hist_data !== 32'd0) begin
                dump_nonzero <= dump_nonzero + 1;
            end
            words <= hist_last ? 0 : words + 1;
            packet_done <= hist_last;
        end
    end

    task automatic command(input logic [15:0] word);
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data = word;
        #1;
        while (cmd_ready !== 1'b1) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    task automatic event_word(input int stream, input logic [15:0] word);
        @(negedge clk);
        ev_valid[stream] = 1'b1;
        ev_data[stream] = word;
        #1;
        while (ev_ready[stream] !== 1'b1) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        ev_valid[stream] = 1'b0;
    endtask

    // column, time stamp in sixteenths of a bin
    function automatic logic [15:0] event_at(input int column, input int stamp);
        return {5'(column), 10'(stamp), 1'b0};
    endfunction

    task automatic stream_row(input int stream, input int events);
        for (int i = 0; i < events; i++) begin
            event_word(stream, event_at(8 * stream + 3 * i, 16 * (10 + 7 * i + stream) + 5 * i));
        end
        event_word(stream, 16'h0001);
    endtask

    // row start with first row and calibration frame set
    task automatic short_row(input int row, input int events);
        $sformat(step, "row %0d to start", row);
        command(16'h1060 | 16'(row));
        $sformat(step, "the events of row %0d", row);
        fork
            stream_row(0, events);
            stream_row(1, events);
            stream_row(2, events);
            stream_row(3, events);
        join
        $sformat(step, "the read-out of row %0d", row);
        @(posedge packet_done);
    endtask

    int   first_row_total;
    logic calibrated;

    initial begin
        rst_n = 1'b0;
        ev_valid = '0;
        for (int n = 0; n < 4; n++) begin
            ev_data[n] = '0;
        end
        cmd_valid = 1'b0;
        cmd_data = '0;
        hist_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        // minimum reset pulse is 4 cycles
        repeat (4) @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // first row of a calibration frame, template not valid yet
        short_row(0, 3);
        first_row_total = count_total;

        // next frame forms the template and calibrates
        short_row(1, 2);
        calibrated = header[7];

        step = "the skew dump";
        command(16'h3000);
        @(posedge packet_done);
        repeat (4) @(negedge clk);

        $display("checked %0d cycles, %0d packets, %0d non-zero skew words after calibration",
                 cycle, header_count, dump_nonzero);
        if (first_row_total != 4 * 3 * 16) begin
            $display("XPROP FAIL: first row counts add up to %0d, expected %0d", first_row_total, 4 * 3 * 16);
            $fatal(1);
        end
        if (calibrated !== 1'b1) begin
            $display("XPROP FAIL: calibration did not run in row 1");
            $fatal(1);
        end
        $display("XPROP PASS");
        $finish;
    end

endmodule
