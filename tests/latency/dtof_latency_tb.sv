`timescale 1ns/1ps

// lane ports and sram pins keep these names in the netlists as well
`ifdef ROUTED_NETLIST
`define BANK0 dut.\u_bank0/u_sram
`define BANK1 dut.\u_bank1/u_sram
`define BANK2 dut.\u_bank2/u_sram
`define BANK3 dut.\u_bank3/u_sram
`elsif FLAT_NETLIST
`define BANK0 dut.\u_bank0.u_sram
`define BANK1 dut.\u_bank1.u_sram
`define BANK2 dut.\u_bank2.u_sram
`define BANK3 dut.\u_bank3.u_sram
`else
`define BANK0 dut.u_bank0.u_sram
`define BANK1 dut.u_bank1.u_sram
`define BANK2 dut.u_bank2.u_sram
`define BANK3 dut.u_bank3.u_sram
`endif

`define PROBE_LANE(n, lane) \
    assign upd0_valid[n] = lane.upd0_valid; \
    assign upd0_pixel[n] = lane.upd0_pixel; \
    assign upd0_bin[n] = lane.upd0_bin; \
    assign upd1_valid[n] = lane.upd1_valid; \
    assign upd1_pixel[n] = lane.upd1_pixel; \
    assign upd1_bin[n] = lane.upd1_bin; \
    assign rd_valid[n] = lane.rd_valid; \
    assign rd_pixel[n] = lane.rd_pixel; \
    assign rd_bin[n] = lane.rd_bin; \
    assign rsp_valid[n] = lane.rsp_valid;

// the space before each pin ends an escaped instance name
`define PROBE_BANK(b, sram) \
    assign write_select[b] = sram .csb0; \
    assign write_enable[b] = sram .web0; \
    assign write_mask[b] = sram .wmask0; \
    assign write_address[b] = sram .addr0; \
    assign read_select[b] = sram .csb1; \
    assign read_address[b] = sram .addr1;

module dtof_latency_tb;

    localparam real PERIOD = 12.0;
    localparam int TIMEOUT_CYCLES = 20000;
    localparam int UPDATE_LIMIT = 5;
    localparam int READ_LIMIT = 6;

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
        .scan_en   (1'b0),
        .scan_in   (10'd0),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = !clk;

    // probes
    wire [3:0]      upd0_valid;
    wire [4:0]      upd0_pixel [4];
    wire [5:0]      upd0_bin [4];
    wire [3:0]      upd1_valid;
    wire [4:0]      upd1_pixel [4];
    wire [5:0]      upd1_bin [4];
    wire [3:0]      rd_valid;
    wire [4:0]      rd_pixel [4];
    wire [5:0]      rd_bin [4];
    wire [3:0]      rsp_valid;
    wire [3:0]      write_select;
    wire [3:0]      write_enable;
    wire [3:0]      write_mask [4];
    wire [7:0]      write_address [4];
    wire [3:0]      read_select;
    wire [7:0]      read_address [4];

    `PROBE_LANE(0, dut.u_lane0)
    `PROBE_LANE(1, dut.u_lane1)
    `PROBE_LANE(2, dut.u_lane2)
    `PROBE_LANE(3, dut.u_lane3)
    `PROBE_BANK(0, `BANK0)
    `PROBE_BANK(1, `BANK1)
    `PROBE_BANK(2, `BANK2)
    `PROBE_BANK(3, `BANK3)

    // probes are sampled at the falling edge, where a register loaded at
    // edge a shows in cycle a and an sram input registered at edge b shows
    // in cycle b - 1
    int cycle = 0;
    int errors = 0;

    int update_sent [4][4];
    int update_lane [4];
    int update_address [4];
    int update_half [4];
    int update_count [4][4];
    int update_worst [4][4];

    // outstanding reads of each lane, oldest first
    localparam int DEPTH = 8;
    int read_sent [4][DEPTH];
    int read_bank [4][DEPTH];
    int read_word [4][DEPTH];
    bit read_routed [4][DEPTH];
    int read_head [4];
    int read_tail [4];
    int read_count [4][4];
    int read_best [4][4];
    int read_worst [4][4];

    initial begin
        for (int b = 0; b < 4; b++) begin
            update_lane[b] = -1;
            read_head[b] = 0;
            read_tail[b] = 0;
            for (int n = 0; n < 4; n++) begin
                update_count[n][b] = 0;
                update_worst[n][b] = 0;
                read_count[n][b] = 0;
                read_best[n][b] = 1000;
                read_worst[n][b] = 0;
            end
        end
    end

    task automatic update_leaves(input int lane, input logic [4:0] pixel, input logic [5:0] bin);
        int bank;
        bank = bin[1:0];
        if (update_lane[bank] >= 0) begin
            $display("cycle %0d: lane %0d update to bank %0d while another is pending", cycle, lane, bank);
            errors++;
        end
        update_lane[bank] = lane;
        update_sent[lane][bank] = cycle;
        update_address[bank] = {pixel, bin[5:3]};
        update_half[bank] = bin[2];
    endtask

    task automatic update_written(input int bank);
        int lane;
        int latency;
        lane = update_lane[bank];
        if (lane < 0) begin
            $display("cycle %0d: bank %0d writes address %0d with no update pending", cycle, bank, write_address[bank]);
            errors++;
        end else if (write_address[bank] !== 8'(update_address[bank])
                     || write_mask[bank] !== (update_half[bank] ? 4'b1100 : 4'b0011)) begin
            $display("cycle %0d: bank %0d writes address %0d mask %b, expected %0d half %0d",
                     cycle, bank, write_address[bank], write_mask[bank], update_address[bank], update_half[bank]);
            errors++;
        end else begin
            latency = cycle - update_sent[lane][bank] + 1;
            update_count[lane][bank]++;
            if (latency > update_worst[lane][bank]) begin
                update_worst[lane][bank] = latency;
            end
            update_lane[bank] = -1;
        end
    endtask

    task automatic read_leaves(input int lane, input logic [4:0] pixel, input logic [5:0] bin);
        int slot;
        slot = read_tail[lane] % DEPTH;
        if (read_tail[lane] - read_head[lane] == DEPTH) begin
            $display("cycle %0d: lane %0d has more than %0d reads outstanding", cycle, lane, DEPTH);
            errors++;
        end
        read_sent[lane][slot] = cycle;
        read_bank[lane][slot] = bin[1:0];
        read_word[lane][slot] = {pixel, bin[5:3]};
        read_routed[lane][slot] = 1'b0;
        read_tail[lane]++;
    endtask

    // marks the oldest matching read of any lane as seen at the bank
    task automatic read_at_bank(input int bank);
        bit marked;
        int slot;
        marked = 1'b0;
        for (int n = 0; n < 4; n++) begin
            for (int i = read_head[n]; i < read_tail[n]; i++) begin
                slot = i % DEPTH;
                if (!marked && !read_routed[n][slot] && read_bank[n][slot] == bank
                    && read_word[n][slot] == int'(read_address[bank])) begin
                    read_routed[n][slot] = 1'b1;
                    marked = 1'b1;
                end
            end
        end
    endtask

    task automatic response_arrives(input int lane);
        int slot;
        int bank;
        int latency;
        if (read_head[lane] == read_tail[lane]) begin
            $display("cycle %0d: lane %0d gets a response with no read outstanding", cycle, lane);
            errors++;
        end else begin
            slot = read_head[lane] % DEPTH;
            bank = read_bank[lane][slot];
            latency = cycle - read_sent[lane][slot] + 1;
            if (!read_routed[lane][slot]) begin
                $display("cycle %0d: lane %0d read of bank %0d address %0d never reached the bank",
                         cycle, lane, bank, read_word[lane][slot]);
                errors++;
            end
            read_count[lane][bank]++;
            if (latency < read_best[lane][bank]) begin
                read_best[lane][bank] = latency;
            end
            if (latency > read_worst[lane][bank]) begin
                read_worst[lane][bank] = latency;
            end
            read_head[lane]++;
        end
    endtask

    always @(negedge clk) begin
        cycle <= cycle + 1;

        // updates leave the lanes
        for (int n = 0; n < 4; n++) begin
            if (upd0_valid[n] === 1'b1) begin
                update_leaves(n, upd0_pixel[n], upd0_bin[n]);
            end
            if (upd1_valid[n] === 1'b1) begin
                update_leaves(n, upd1_pixel[n], upd1_bin[n]);
            end
        end

        // update writes at port 0, told from clears by the mask
        for (int b = 0; b < 4; b++) begin
            if (write_select[b] === 1'b0 && write_enable[b] === 1'b0 && write_mask[b] !== 4'b1111) begin
                update_written(b);
            end
        end

        // reads leave the lanes, reach port 1, return in request order
        for (int n = 0; n < 4; n++) begin
            if (rd_valid[n] === 1'b1) begin
                read_leaves(n, rd_pixel[n], rd_bin[n]);
            end
        end
        for (int b = 0; b < 4; b++) begin
            if (read_select[b] === 1'b0) begin
                read_at_bank(b);
            end
        end
        for (int n = 0; n < 4; n++) begin
            if (rsp_valid[n] === 1'b1) begin
                response_arrives(n);
            end
        end

        if (cycle > TIMEOUT_CYCLES) begin
            $display("LATENCY FAIL: no progress after %0d cycles", cycle);
            $fatal(1);
        end
    end

    // histogram port, always ready
    int   words = 0;
    logic header_calibrated;
    logic packet_done = 1'b0;

    always @(negedge clk) begin
        packet_done <= 1'b0;
        if (hist_valid === 1'b1) begin
            if (words == 0) begin
                header_calibrated <= hist_data[7];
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

    // one event for each lane and bank, alone in the pipeline and with
    // fraction 0, so it makes a single update
    task automatic single_events();
        for (int n = 0; n < 4; n++) begin
            for (int b = 0; b < 4; b++) begin
                event_word(n, {5'(8 * n + 2 * b + 1), 6'(4 * (n + 2) + b), 4'd0, 1'b0});
                repeat (16) @(negedge clk);
            end
        end
    endtask

    task automatic row_end();
        fork
            event_word(0, 16'h0001);
            event_word(1, 16'h0001);
            event_word(2, 16'h0001);
            event_word(3, 16'h0001);
        join
    endtask

    initial begin
        rst_n = 1'b0;
        ev_valid = '0;
        for (int n = 0; n < 4; n++) begin
            ev_data[n] = '0;
        end
        cmd_valid = 1'b0;
        cmd_data = '0;
        hist_ready = 1'b1;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;

        // first row of a calibration frame, no template yet
        command(16'h1060);
        single_events();
        row_end();
        @(posedge packet_done);

        // next calibration frame, every lane reads its histograms
        command(16'h1061);
        single_events();
        row_end();
        @(posedge packet_done);
        if (header_calibrated !== 1'b1) begin
            $display("calibration did not run, so no read was measured");
            errors++;
        end

        // results
        $display("lane  bank  updates  update latency  reads  read latency (best, worst)");
        for (int n = 0; n < 4; n++) begin
            for (int b = 0; b < 4; b++) begin
                $display("%4d  %4d  %7d  %14d  %5d  %5d, %0d", n, b, update_count[n][b], update_worst[n][b],
                         read_count[n][b], read_best[n][b], read_worst[n][b]);
                if (update_count[n][b] == 0 || update_worst[n][b] > UPDATE_LIMIT) begin
                    $display("lane %0d bank %0d: update latency above %0d cycles or not measured", n, b, UPDATE_LIMIT);
                    errors++;
                end
                if (read_count[n][b] == 0 || read_best[n][b] > READ_LIMIT) begin
                    $display("lane %0d bank %0d: read latency above %0d cycles or not measured", n, b, READ_LIMIT);
                    errors++;
                end
            end
        end
        for (int b = 0; b < 4; b++) begin
            if (update_lane[b] >= 0) begin
                $display("bank %0d: update from lane %0d never written", b, update_lane[b]);
                errors++;
            end
        end

        if (errors != 0) begin
            $display("LATENCY FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule
