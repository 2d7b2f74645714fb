`timescale 1ns/1ps

module dtof_tb;

    localparam int LANES = 4;
    localparam int EVENT_DEPTH = 8192;
    localparam int COMMAND_DEPTH = 4096;
    localparam int EXPECT_DEPTH = 16384;
    localparam int CLEAR_EDGES = 512;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int CYCLE_LIMIT = 2000000;
    localparam int END_WAIT = 200;
    localparam int ERROR_LIMIT = 10;

    // Case files hold one entry a line, with its kind in the top nibble. A reset
    // entry ends a segment, and every list moves past it when the design is reset.
    localparam logic [3:0] KIND_WORD = 4'h0;
    localparam logic [3:0] KIND_LAST = 4'h1;
    localparam logic [3:0] KIND_REPEAT = 4'h2;
    localparam logic [3:0] KIND_END = 4'h8;
    localparam logic [3:0] KIND_RESET = 4'h9;
    localparam logic [3:0] KIND_CONDITION = 4'hA;
    localparam logic [3:0] KIND_PENDING = 4'hB;

    localparam int TRIGGER_COUNTS = 1;
    localparam int TRIGGER_STALLED = 2;
    localparam int TRIGGER_RANDOM = 3;

    // ports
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

    // run settings
    string test;
    int    seed;
    real   period_ns;
    int    event_gap_percent [LANES];
    int    command_gap_percent;
    int    ready_percent;
    int    first_reset_cycles;
    string rate_name;
    int    rate_floor;
    int    calibration_limit;
    int    share_band;

    // case files
    logic [19:0] command_list [COMMAND_DEPTH];
    logic [19:0] event_list [LANES * EVENT_DEPTH];
    logic [35:0] expect_list [EXPECT_DEPTH];

    // stimulus position
    int event_index [LANES];
    int event_left [LANES];
    int command_index;

    // expected position and the current segment's end
    int          expect_index;
    int          expect_left;
    int          segment_end;
    int          segment_trigger;
    int          segment_length;
    int          segment_parameter;
    int          condition_count;
    int          condition_port [4];
    int          condition_words [4];
    logic        pending_known;
    logic [31:0] pending_word;
    int          random_target;
    int          counted_cycles;

    // reset control, shared with the reset process
    logic hist_ready_main;
    logic hist_ready_force;
    logic reset_request;
    int   reset_length;
    logic reset_stalled;
    int   reset_falls;
    logic started;
    logic reset_handled;

    // port observations
    int   cycle;
    int   errors;
    int   edges_since_rise;
    logic checks_on;
    int   last_progress;
    int   segment_cycles;
    int   segment_accepted [LANES + 1];
    logic row_open [LANES];
    logic command_blocked;
    logic expect_data;
    int   packet_word;
    int   packets;
    logic hist_was_pending;
    logic [31:0] hist_held_data;
    logic hist_held_last;
    int   hist_held_falls;
    int   stalled_cycles;
    logic pending_checked;
    int   end_wait;
    int   stall_until;
    logic first_valid_seen;
    logic stall_test;
    logic second_stall_done;

    // accumulate and calibration figures
    logic measuring;
    logic accumulating;
    int   accumulate_start;
    int   accumulate_end;
    int   row_events;
    int   row_ends;
    longint window_cycles;
    longint window_events;
    logic waiting_header;
    longint calibration_cycles;
    int   calibration_rows;

    // arbitration share
    int   row_taken [LANES];
    int   share_spread;
    logic share_reported;

    assign hist_ready = hist_ready_main | hist_ready_force;

    task automatic complain(input string text);
        $display("error: cycle %0d: %s", cycle, text);
        errors = errors + 1;
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // stimulus entries
    function automatic logic [19:0] event_entry(input int lane, input int index);
        return event_list[lane * EVENT_DEPTH + index];
    endfunction

    function automatic logic [3:0] event_kind(input int lane);
        return event_list[lane * EVENT_DEPTH + event_index[lane]][19:16];
    endfunction

    task automatic event_settle(input int lane);
        logic [19:0] entry;
        entry = event_entry(lane, event_index[lane]);
        event_left[lane] = 1;
        if (entry[19:16] == KIND_REPEAT) begin
            event_left[lane] = int'(entry[15:0]);
            event_index[lane] = event_index[lane] + 1;
        end
    endtask

    task automatic event_advance(input int lane);
        if (event_left[lane] > 1) begin
            event_left[lane] = event_left[lane] - 1;
        end else begin
            event_index[lane] = event_index[lane] + 1;
            event_settle(lane);
        end
    endtask

    task automatic event_skip(input int lane);
        while (event_kind(lane) != KIND_RESET && event_kind(lane) != KIND_END && event_index[lane] < EVENT_DEPTH - 1)
            event_index[lane] = event_index[lane] + 1;
        if (event_kind(lane) == KIND_RESET)
            event_index[lane] = event_index[lane] + 1;
        event_settle(lane);
    endtask

    task automatic command_skip();
        while (command_list[command_index][19:16] != KIND_RESET && command_list[command_index][19:16] != KIND_END
               && command_index < COMMAND_DEPTH - 1)
            command_index = command_index + 1;
        if (command_list[command_index][19:16] == KIND_RESET)
            command_index = command_index + 1;
    endtask

    // expected entries
    function automatic logic [3:0] expect_kind();
        return expect_list[expect_index][35:32];
    endfunction

    function automatic logic at_marker();
        return expect_kind() != KIND_WORD && expect_kind() != KIND_LAST && expect_kind() != KIND_REPEAT;
    endfunction

    task automatic expect_settle();
        expect_left = 1;
        if (expect_kind() == KIND_REPEAT)
            expect_left = int'(expect_list[expect_index][15:0]);
    endtask

    task automatic expect_advance();
        if (expect_left > 1) begin
            expect_left = expect_left - 1;
        end else begin
            expect_index = expect_index + 1;
            expect_settle();
        end
    endtask

    task automatic segment_scan();
        int index;
        index = expect_index;
        condition_count = 0;
        pending_known = 1'b0;
        while (expect_list[index][35:32] != KIND_RESET && expect_list[index][35:32] != KIND_END && index < EXPECT_DEPTH - 1) begin
            if (expect_list[index][35:32] == KIND_CONDITION && condition_count < 4) begin
                condition_port[condition_count] = int'(expect_list[index][19:16]);
                condition_words[condition_count] = int'(expect_list[index][15:0]);
                condition_count = condition_count + 1;
            end
            if (expect_list[index][35:32] == KIND_PENDING) begin
                pending_known = 1'b1;
                pending_word = expect_list[index][31:0];
            end
            index = index + 1;
        end
        segment_end = index;
        segment_trigger = 0;
        if (expect_list[index][35:32] == KIND_RESET) begin
            segment_trigger = int'(expect_list[index][31:28]);
            segment_length = int'(expect_list[index][22:16]);
            segment_parameter = int'(expect_list[index][15:0]);
        end
        random_target = 0;
        counted_cycles = 0;
        if (segment_trigger == TRIGGER_RANDOM)
            random_target = int'($urandom % segment_parameter);
    endtask

    function automatic logic lists_complete();
        logic [LANES + 1:0] found;
        found = '0;
        for (int index = 0; index < COMMAND_DEPTH; index++)
            if (command_list[index][19:16] == KIND_END)
                found[LANES] = 1'b1;
        for (int index = 0; index < EXPECT_DEPTH; index++)
            if (expect_list[index][35:32] == KIND_END)
                found[LANES + 1] = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
            for (int index = 0; index < EVENT_DEPTH; index++)
                if (event_list[lane * EVENT_DEPTH + index][19:16] == KIND_END)
                    found[lane] = 1'b1;
        return &found;
    endfunction

    function automatic logic conditions_met();
        logic met;
        met = 1'b1;
        for (int index = 0; index < condition_count; index++)
            if (segment_accepted[condition_port[index]] < condition_words[index])
                met = 1'b0;
        return met;
    endfunction

    function automatic logic stimulus_done();
        logic done;
        done = command_list[command_index][19:16] == KIND_END;
        for (int lane = 0; lane < LANES; lane++)
            if (event_kind(lane) != KIND_END)
                done = 1'b0;
        return done;
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (rate_name.len() > 0) begin
            if (window_cycles == 0) begin
                complain("no accumulate phase was measured");
            end else begin
                $display("FIGURE %s %0d", rate_name, (window_events * 1000) / window_cycles);
                if ((window_events * 1000) / window_cycles < rate_floor)
                    complain($sformatf("%0d events in %0d accumulate cycles, below %0d per 1000 cycles",
                                       window_events, window_cycles, rate_floor));
            end
        end
        if (calibration_limit > 0) begin
            if (calibration_rows == 0) begin
                complain("no row reported a calibration");
            end else begin
                $display("FIGURE calibration_cycles_per_row %0d", calibration_cycles / calibration_rows);
                if (calibration_cycles / calibration_rows > calibration_limit)
                    complain($sformatf("calibration took %0d cycles per row, above %0d",
                                       calibration_cycles / calibration_rows, calibration_limit));
            end
        end
        if (share_band > 0)
            $display("largest spread of accepted events between streams: %0d", share_spread);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // settings, files and clock
    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        for (int lane = 0; lane < LANES; lane++)
            event_gap_percent[lane] = 0;
        command_gap_percent = 0;
        ready_percent = 100;
        first_reset_cycles = 6;
        rate_name = "";
        rate_floor = 0;
        calibration_limit = 0;
        share_band = 0;
        stall_test = 1'b0;
        case (test)
            "workload": rate_name = "events_per_kcycle";
            "one_lane": begin
                rate_name = {test, "_events_per_kcycle"};
                rate_floor = 900;
            end

            // Every stream targets the same banks, so round-robin keeps their grants within
            // one. A stream holds at most 16 events between its port and a bank arbiter, so
            // the accepted counts of the streams stay within 17.
            "bin_pair", "same_bin": begin
                rate_name = {test, "_events_per_kcycle"};
                rate_floor = 900;
                share_band = 17;
            end
            "calibration": begin
                for (int lane = 0; lane < LANES; lane++)
                    event_gap_percent[lane] = 20;
                ready_percent = 70;
                calibration_limit = 1300;
            end
            "range": begin
                for (int lane = 0; lane < LANES; lane++)
                    event_gap_percent[lane] = 50;
                command_gap_percent = 50;
                ready_percent = 50;
            end
            "saturation": ;
            "hist_stall": begin
                stall_test = 1'b1;
                for (int lane = 0; lane < LANES; lane++)
                    event_gap_percent[lane] = 10;
                ready_percent = 30;
            end
            "dump": begin
                command_gap_percent = 40;
                ready_percent = 80;
            end
            "reset_burst", "reset_rows": begin
                for (int lane = 0; lane < LANES; lane++)
                    event_gap_percent[lane] = (test == "reset_rows" && lane >= 2) ? 75 : 10;
                ready_percent = 90;
            end
            "reset_min": begin
                for (int lane = 0; lane < LANES; lane++)
                    event_gap_percent[lane] = 20;
                ready_percent = 80;
                first_reset_cycles = 4;
            end
            default: begin
                $display("error: unknown test %s", test);
                $display("BENCH FAIL");
                $finish;
            end
        endcase

        $readmemh({"tests/cases/", test, ".cmd.hex"}, command_list);
        for (int lane = 0; lane < LANES; lane++)
            $readmemh($sformatf("tests/cases/%s.ev%0d.hex", test, lane), event_list, lane * EVENT_DEPTH);
        $readmemh({"tests/cases/", test, ".hist.hex"}, expect_list);
        if (!lists_complete()) begin
            $display("error: the case files of %s are missing or have no end entry", test);
            $display("BENCH FAIL");
            $finish;
        end

        // bench state, which may start random in gate-level runs
        cycle = 0;
        errors = 0;
        edges_since_rise = 0;
        checks_on = 1'b0;
        last_progress = 0;
        segment_cycles = 0;
        for (int port = 0; port <= LANES; port++)
            segment_accepted[port] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            event_index[lane] = 0;
            event_settle(lane);
            row_open[lane] = 1'b0;
        end
        command_index = 0;
        expect_index = 0;
        expect_settle();
        segment_scan();
        command_blocked = 1'b0;
        expect_data = 1'b0;
        packet_word = 0;
        packets = 0;
        hist_was_pending = 1'b0;
        hist_held_data = '0;
        hist_held_last = 1'b0;
        hist_held_falls = 0;
        stalled_cycles = 0;
        pending_checked = 1'b0;
        end_wait = 0;
        stall_until = 0;
        first_valid_seen = 1'b0;
        second_stall_done = 1'b0;
        measuring = 1'b0;
        accumulating = 1'b0;
        accumulate_start = 0;
        accumulate_end = 0;
        row_events = 0;
        row_ends = 0;
        window_cycles = 0;
        window_events = 0;
        waiting_header = 1'b0;
        calibration_cycles = 0;
        calibration_rows = 0;
        for (int lane = 0; lane < LANES; lane++)
            row_taken[lane] = 0;
        share_spread = 0;
        share_reported = 1'b0;
        reset_request = 1'b0;
        reset_length = 4;
        reset_stalled = 1'b0;
        reset_falls = 0;
        reset_handled = 1'b0;
        started = 1'b0;

        scan_en = 1'b0;
        scan_in = '0;
        cmd_valid = 1'b0;
        cmd_data = '0;
        ev_valid = '0;
        for (int lane = 0; lane < LANES; lane++)
            ev_data[lane] = '0;
        hist_ready_main = 1'b0;
        hist_ready_force = 1'b0;
        rst_n = 1'b1;
        clk = 1'b0;

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            reset_driver();
        join
    end

    // rst_n falls and rises between edges, at a random phase
    task automatic reset_driver();
        real phase;
        #(0.3 * period_ns);
        rst_n = 1'b0;
        reset_falls = reset_falls + 1;
        started = 1'b1;
        repeat (first_reset_cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        forever begin
            @(posedge clk);
            phase = 0.1 + 0.8 * real'($urandom % 1000) / 1000.0;
            #(phase * period_ns);
            if (reset_request) begin
                if (reset_stalled && !(hist_valid && hist_last))
                    complain("the final read-out word was not offered when reset fell");
                rst_n = 1'b0;
                reset_falls = reset_falls + 1;
                if (reset_stalled) begin
                    hist_ready_force = 1'b1;
                    #(0.05 * period_ns);
                    if (hist_valid !== 1'b0)
                        complain("hist_valid stayed high after rst_n fell");
                end
                repeat (reset_length) @(posedge clk);
                #(phase * period_ns);
                rst_n = 1'b1;
                hist_ready_force = 1'b0;
            end
        end
    endtask

    task automatic handle_reset();
        if ((segment_trigger == TRIGGER_COUNTS || segment_trigger == TRIGGER_STALLED) && !at_marker())
            complain($sformatf("reset came with expected words outstanding, at list entry %0d", expect_index));
        expect_index = segment_end + 1;
        expect_settle();
        segment_scan();
        for (int lane = 0; lane < LANES; lane++) begin
            event_skip(lane);
            row_open[lane] = 1'b0;
        end
        command_skip();
        for (int port = 0; port <= LANES; port++)
            segment_accepted[port] = 0;
        segment_cycles = 0;
        command_blocked = 1'b0;
        expect_data = 1'b0;
        packet_word = 0;
        measuring = 1'b0;
        accumulating = 1'b0;
        waiting_header = 1'b0;
        stalled_cycles = 0;
        pending_checked = 1'b0;
    endtask

    task automatic take_command(input logic [15:0] word);
        if (command_blocked)
            complain($sformatf("command %04x accepted while a row or dump runs", word));
        if (expect_data) begin
            expect_data = 1'b0;
        end else if (word[15:12] == 4'h1 && word[4:0] < 5'd24) begin
            command_blocked = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                row_open[lane] = 1'b1;
            measuring = 1'b1;
            accumulating = 1'b0;
            row_events = 0;
            row_ends = 0;
            for (int lane = 0; lane < LANES; lane++)
                row_taken[lane] = 0;
            share_reported = 1'b0;
        end else if (word[15:12] == 4'h2) begin
            expect_data = 1'b1;
        end else if (word[15:12] == 4'h3) begin
            command_blocked = 1'b1;
        end
    endtask

    task automatic take_event(input int lane, input logic [15:0] word);
        if (!row_open[lane])
            complain($sformatf("stream %0d word %04x accepted outside its row", lane, word));
        if (word[0]) begin
            row_open[lane] = 1'b0;
            row_ends = row_ends + 1;
            if (measuring && row_ends == LANES) begin
                if (accumulating) begin
                    window_cycles = window_cycles + (cycle - accumulate_start + 1);
                    window_events = window_events + row_events;
                end
                measuring = 1'b0;
                accumulate_end = cycle;
                waiting_header = 1'b1;
            end
        end else begin
            row_events = row_events + 1;
            row_taken[lane] = row_taken[lane] + 1;
        end
    endtask

    // the spread only counts while every stream still offers events of the row
    task automatic check_share();
        int least;
        int most;
        least = row_taken[0];
        most = row_taken[0];
        for (int lane = 0; lane < LANES; lane++) begin
            if (!row_open[lane] || event_kind(lane) != KIND_WORD || event_entry(lane, event_index[lane])[0])
                return;
            least = row_taken[lane] < least ? row_taken[lane] : least;
            most = row_taken[lane] > most ? row_taken[lane] : most;
        end
        if (most - least > share_spread)
            share_spread = most - least;
        if (most - least > share_band && !share_reported) begin
            share_reported = 1'b1;
            complain($sformatf("streams took %0d to %0d events of the row, a spread above %0d",
                               least, most, share_band));
        end
    endtask

    task automatic take_hist(input logic [31:0] data, input logic last);
        logic [31:0] expected;
        logic        expected_last;
        if (at_marker()) begin
            complain($sformatf("hist word %08x last %0b beyond the expected list (packet %0d word %0d)",
                               data, last, packets, packet_word));
        end else begin
            expected = expect_kind() == KIND_REPEAT ? 32'h0 : expect_list[expect_index][31:0];
            expected_last = expect_kind() == KIND_LAST;
            if (data !== expected || last !== expected_last)
                complain($sformatf("packet %0d word %0d: expected %08x last %0b, got %08x last %0b",
                                   packets, packet_word, expected, expected_last, data, last));
            expect_advance();
        end
        packet_word = packet_word + 1;
        if (last) begin
            packet_word = 0;
            packets = packets + 1;
            command_blocked = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        logic hold;
        cycle = cycle + 1;
        segment_cycles = segment_cycles + 1;

        // checks at the edge
        if (started && !rst_n) begin
            if (ev_ready !== 4'b0000 || cmd_ready !== 1'b0 || hist_valid !== 1'b0)
                complain($sformatf("ready or hist_valid high while rst_n is low (ev_ready %b cmd_ready %b hist_valid %b)",
                                   ev_ready, cmd_ready, hist_valid));
            if (reset_request && !reset_handled) begin
                handle_reset();
                reset_handled = 1'b1;
                reset_request <= 1'b0;
            end
            edges_since_rise = 0;
            last_progress = cycle;
        end else if (started) begin
            reset_handled = 1'b0;
            edges_since_rise = edges_since_rise + 1;
            if (edges_since_rise == 4)
                checks_on = 1'b1;
            if (checks_on && $isunknown({ev_ready, cmd_ready, hist_valid, hist_last}))
                complain("unknown value on a control output");
            if (edges_since_rise <= CLEAR_EDGES && (ev_ready !== 4'b0000 || cmd_ready !== 1'b0 || hist_valid !== 1'b0))
                complain($sformatf("ready or hist_valid high %0d edges after reset, inside the clear", edges_since_rise));

            // readies against the row state; cmd_ready may rise at the edge that takes the last word
            if (command_blocked && cmd_ready && !(hist_valid && hist_ready && hist_last))
                complain("cmd_ready high while a row or dump runs");
            for (int lane = 0; lane < LANES; lane++)
                if (ev_ready[lane] && !row_open[lane])
                    complain($sformatf("ev%0d_ready high outside the stream's row", lane));

            // held read-out word
            if (hist_was_pending && hist_held_falls == reset_falls) begin
                if (hist_valid !== 1'b1 || hist_data !== hist_held_data || hist_last !== hist_held_last)
                    complain($sformatf("hist word %08x last %0b changed to valid %0b %08x last %0b before it was taken",
                                       hist_held_data, hist_held_last, hist_valid, hist_data, hist_last));
            end
            hist_was_pending = hist_valid && !hist_ready;
            hist_held_data = hist_data;
            hist_held_last = hist_last;
            hist_held_falls = reset_falls;

            // header latency for the calibration figure
            if (waiting_header && hist_valid) begin
                waiting_header = 1'b0;
                if (hist_data[15:12] == 4'h1 && hist_data[7]) begin
                    calibration_cycles = calibration_cycles + (cycle - accumulate_end);
                    calibration_rows = calibration_rows + 1;
                end
            end
            if (hist_valid)
                first_valid_seen = 1'b1;

            // transfers
            if (hist_valid && hist_ready) begin
                take_hist(hist_data, hist_last);
                last_progress = cycle;
            end
            if (cmd_valid && cmd_ready) begin
                take_command(cmd_data);
                command_index = command_index + 1;
                segment_accepted[LANES] = segment_accepted[LANES] + 1;
                last_progress = cycle;
            end
            if (measuring && !accumulating && ev_ready !== 4'b0000) begin
                accumulating = 1'b1;
                accumulate_start = cycle;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (ev_valid[lane] && ev_ready[lane]) begin
                    take_event(lane, ev_data[lane]);
                    event_advance(lane);
                    segment_accepted[lane] = segment_accepted[lane] + 1;
                    last_progress = cycle;
                end
            end
            if (share_band > 0)
                check_share();

            // reset triggers
            if (!reset_request) begin
                if (segment_trigger == TRIGGER_COUNTS && at_marker() && conditions_met()) begin
                    if (counted_cycles >= segment_parameter) begin
                        reset_request <= 1'b1;
                        reset_length <= segment_length;
                        reset_stalled <= 1'b0;
                    end
                    counted_cycles = counted_cycles + 1;
                end
                if (segment_trigger == TRIGGER_STALLED && at_marker() && hist_valid && !hist_ready) begin
                    if (!pending_checked && pending_known) begin
                        pending_checked = 1'b1;
                        if (hist_data !== pending_word || hist_last !== 1'b1)
                            complain($sformatf("final word offered as %08x last %0b, expected %08x last 1",
                                               hist_data, hist_last, pending_word));
                    end
                    stalled_cycles = stalled_cycles + 1;
                    if (stalled_cycles >= segment_parameter) begin
                        reset_request <= 1'b1;
                        reset_length <= segment_length;
                        reset_stalled <= 1'b1;
                    end
                end
                if (segment_trigger == TRIGGER_RANDOM && segment_cycles >= random_target) begin
                    reset_request <= 1'b1;
                    reset_length <= segment_length;
                    reset_stalled <= 1'b0;
                end
            end
        end

        // end of the run and the watchdog
        if (expect_kind() == KIND_END && stimulus_done())
            end_wait = end_wait + 1;
        else
            end_wait = 0;
        if (end_wait >= END_WAIT)
            finish_run();
        if (cycle - last_progress > WATCHDOG_CYCLES || cycle > CYCLE_LIMIT) begin
            complain($sformatf("watchdog: no progress since cycle %0d; expected entry %0d, command %0d, events %0d %0d %0d %0d",
                               last_progress, expect_index, command_index,
                               event_index[0], event_index[1], event_index[2], event_index[3]));
            finish_run();
        end

        // Next stimulus. A word once offered stays until it is taken. Every source offers
        // a word without gaps during reset and the clear, so the first edge after each
        // reset sees an access.
        for (int lane = 0; lane < LANES; lane++) begin
            hold = ev_valid[lane] && !ev_ready[lane] && rst_n;
            if (event_kind(lane) != KIND_WORD) begin
                ev_valid[lane] <= 1'b0;
            end else if (!hold) begin
                ev_valid[lane] <= !rst_n || edges_since_rise <= CLEAR_EDGES
                                  || int'($urandom % 100) >= event_gap_percent[lane];
                ev_data[lane] <= event_list[lane * EVENT_DEPTH + event_index[lane]][15:0];
            end
        end
        hold = cmd_valid && !cmd_ready && rst_n;
        if (command_list[command_index][19:16] != KIND_WORD) begin
            cmd_valid <= 1'b0;
        end else if (!hold) begin
            cmd_valid <= !rst_n || edges_since_rise <= CLEAR_EDGES || int'($urandom % 100) >= command_gap_percent;
            cmd_data <= command_list[command_index][15:0];
        end

        // hist_ready
        if (stall_test) begin
            if (!first_valid_seen)
                stall_until = cycle + 3000;
            if (packets == 1 && packet_word == 500 && !second_stall_done) begin
                second_stall_done = 1'b1;
                stall_until = cycle + 3000;
            end
        end
        if (segment_trigger == TRIGGER_STALLED && at_marker())
            hist_ready_main <= 1'b0;
        else if (end_wait > 0)
            hist_ready_main <= 1'b1;
        else if (cycle < stall_until)
            hist_ready_main <= 1'b0;
        else
            hist_ready_main <= int'($urandom % 100) < ready_percent;
    end

endmodule
