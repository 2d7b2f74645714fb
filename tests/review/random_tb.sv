`timescale 1ns/1ps

module random_tb;

    localparam int LANES = 4;

    logic        clk;
    logic        rst_n;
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
    logic [3:0]  ev_valid;
    logic [3:0]  ev_ready;
    logic [15:0] ev_data [LANES];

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

    int     cycles;
    int     reset_rate;
    int     stall_left;
    int     ready_percent;
    int     frame_rows_left;
    logic   frame_calibrating;
    logic   data_pending;
    int     events_left [LANES];
    int     peak [LANES];
    int     packets;
    int     resets;
    int     calibrated_rows;
    int     reset_left;
    logic   header_next;

    // one new command packet word
    function automatic logic [15:0] next_command();
        int choice;
        logic [15:0] word;
        if (data_pending) begin
            data_pending = 1'b0;
            return 16'($urandom);
        end
        choice = $urandom % 100;
        if (choice < 70) begin
            if (frame_rows_left == 0) begin
                frame_rows_left = 1 + $urandom % 3;
                frame_calibrating = ($urandom % 100) < 70;
                word = {4'h1, 5'd0, frame_calibrating, 1'b1, 5'($urandom % 24)};
            end else begin
                word = {4'h1, 5'd0, frame_calibrating, 1'b0, 5'($urandom % 24)};
            end
            frame_rows_left = frame_rows_left - 1;
            return word;
        end else if (choice < 85) begin
            data_pending = 1'b1;
            return {4'h2, 4'h0, 8'(1 + $urandom % 3)};
        end else if (choice < 90) begin
            return 16'h3000;
        end else if (choice < 95) begin
            return {4'h0, 12'($urandom)};
        end
        return {4'(4 + $urandom % 12), 12'($urandom)};
    endfunction

    // events near a peak that moves between lanes and rows, so the lanes
    // find skews to move
    function automatic logic [15:0] next_event(input int lane);
        logic [4:0] column;
        int time_stamp;
        if (events_left[lane] == 0) begin
            events_left[lane] = $urandom % 48;
            peak[lane] = 160 + $urandom % 640;
            return 16'h0001;
        end
        events_left[lane] = events_left[lane] - 1;
        column = ($urandom % 10 == 0) ? 5'($urandom) : {2'(lane), 3'($urandom)};
        time_stamp = peak[lane] + int'($urandom % 96) - 48 + int'(column[2:0]) * 5;
        if ($urandom % 20 == 0)
            time_stamp = $urandom % 1024;
        return {column, 10'(time_stamp), 1'b0};
    endfunction

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        if (!$value$plusargs("reset_per_million=%d", reset_rate))
            reset_rate = 0;
        void'($urandom(seed));
        clk = 1'b0;
        rst_n = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        cmd_valid = 1'b0;
        cmd_data = '0;
        ev_valid = '0;
        hist_ready = 1'b0;
        stall_left = 0;
        ready_percent = 80;
        frame_rows_left = 0;
        frame_calibrating = 1'b0;
        data_pending = 1'b0;
        packets = 0;
        resets = 0;
        calibrated_rows = 0;
        reset_left = 0;
        header_next = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            events_left[lane] = 0;
            peak[lane] = 400;
            ev_data[lane] = '0;
        end
        #3.6 rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #3.6 rst_n = 1'b1;
        repeat (cycles) @(posedge clk);
        $display("REVIEW seed %0d: %0d cycles, %0d packets, %0d calibrated rows, %0d resets",
                 seed, cycles, packets, calibrated_rows, resets);
        $finish;
    end

    always #6 clk = ~clk;

    // resets between edges, 4.2 to 13.8 cycles long
    always @(posedge clk) begin
        if (reset_left > 0) begin
            reset_left <= reset_left - 1;
            if (reset_left == 1)
                #(1.0 + 10.0 * real'($urandom % 100) / 100.0) rst_n = 1'b1;
        end else if (rst_n && int'($urandom % 1000000) < reset_rate) begin
            reset_left <= 5 + $urandom % 9;
            resets <= resets + 1;
            #(1.0 + 10.0 * real'($urandom % 100) / 100.0) rst_n = 1'b0;
        end
    end

    always @(posedge clk) begin
        // a reset drops the packet in flight and every unfinished row
        if (!rst_n) begin
            data_pending = 1'b0;
            cmd_valid <= 1'b0;
            ev_valid <= '0;
            for (int lane = 0; lane < LANES; lane++)
                events_left[lane] = $urandom % 48;
        end else begin
            if (!cmd_valid || cmd_ready) begin
                if ($urandom % 100 < 60) begin
                    cmd_valid <= 1'b1;
                    cmd_data <= next_command();
                end else begin
                    cmd_valid <= 1'b0;
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (!ev_valid[lane] || ev_ready[lane]) begin
                    if ($urandom % 100 < 85) begin
                        ev_valid[lane] <= 1'b1;
                        ev_data[lane] <= next_event(lane);
                    end else begin
                        ev_valid[lane] <= 1'b0;
                    end
                end
            end
        end

        // headers of rows in which calibration ran
        if (hist_valid && hist_ready) begin
            if (header_next && hist_data[15:12] == 4'h1 && hist_data[7])
                calibrated_rows = calibrated_rows + 1;
            header_next = hist_last;
            if (hist_last)
                packets = packets + 1;
        end
        if (!rst_n)
            header_next = 1'b1;

        // read-out stalls, short and long
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            hist_ready <= 1'b0;
        end else begin
            if ($urandom % 2000 == 0) begin
                stall_left = $urandom % 3000;
                ready_percent = 20 + $urandom % 81;
            end
            hist_ready <= ($urandom % 100) < ready_percent;
        end
    end

endmodule
