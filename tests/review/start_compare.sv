// each copy starts from its own random registers and SRAM words, so
// hist_data and hist_last are compared only while hist_valid is 1, and only
// from the first fall of rst_n on
module start_compare (
    input logic        clk,
    input logic        rst_n,
    input logic        ev0_valid,
    input logic        ev0_ready,
    input logic [15:0] ev0_data,
    input logic        ev1_valid,
    input logic        ev1_ready,
    input logic [15:0] ev1_data,
    input logic        ev2_valid,
    input logic        ev2_ready,
    input logic [15:0] ev2_data,
    input logic        ev3_valid,
    input logic        ev3_ready,
    input logic [15:0] ev3_data,
    input logic        cmd_valid,
    input logic        cmd_ready,
    input logic [15:0] cmd_data,
    input logic        hist_valid,
    input logic        hist_ready,
    input logic [31:0] hist_data,
    input logic        hist_last,
    input logic        scan_en,
    input logic [9:0]  scan_in,
    input logic [9:0]  scan_out
);

    localparam int REPORT_LIMIT = 10;

    logic        release_ev0_ready;
    logic        release_ev1_ready;
    logic        release_ev2_ready;
    logic        release_ev3_ready;
    logic        release_cmd_ready;
    logic        release_hist_valid;
    logic [31:0] release_hist_data;
    logic        release_hist_last;
    logic [9:0]  release_scan_out;

    logic [48:0] working;
    logic [48:0] reference;
    logic        started;
    longint      samples;
    longint      mismatches;
    string       test;

    release_dtof_top u_release (
        .clk       (clk),
        .rst_n     (rst_n),
        .ev0_valid (ev0_valid),
        .ev0_ready (release_ev0_ready),
        .ev0_data  (ev0_data),
        .ev1_valid (ev1_valid),
        .ev1_ready (release_ev1_ready),
        .ev1_data  (ev1_data),
        .ev2_valid (ev2_valid),
        .ev2_ready (release_ev2_ready),
        .ev2_data  (ev2_data),
        .ev3_valid (ev3_valid),
        .ev3_ready (release_ev3_ready),
        .ev3_data  (ev3_data),
        .cmd_valid (cmd_valid),
        .cmd_ready (release_cmd_ready),
        .cmd_data  (cmd_data),
        .hist_valid(release_hist_valid),
        .hist_ready(hist_ready),
        .hist_data (release_hist_data),
        .hist_last (release_hist_last),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (release_scan_out)
    );

    assign working = {ev0_ready, ev1_ready, ev2_ready, ev3_ready, cmd_ready, hist_valid,
                      hist_valid ? {hist_data, hist_last} : 33'd0, scan_out};
    assign reference = {release_ev0_ready, release_ev1_ready, release_ev2_ready, release_ev3_ready,
                        release_cmd_ready, release_hist_valid,
                        release_hist_valid ? {release_hist_data, release_hist_last} : 33'd0,
                        release_scan_out};

    initial begin
        started = 1'b0;
        samples = 0;
        mismatches = 0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
        end
    end

    always @(negedge rst_n) begin
        started = 1'b1;
    end

    task automatic compare(input string when);
        if (started) begin
            samples = samples + 1;
            if (working !== reference) begin
                mismatches = mismatches + 1;
                if (mismatches <= REPORT_LIMIT) begin
                    $display("start: %0t %s: working %013x release %013x", $time, when, working, reference);
                end
            end
        end
    endtask

    always @(posedge clk) begin
        compare("rise");
    end

    always @(negedge clk) begin
        compare("fall");
    end

    always @(rst_n) begin
        #1 compare("reset");
    end

    final begin
        if (mismatches == 0 && samples > 0) begin
            $display("START PASS %s: %0d samples", test, samples);
        end else begin
            $display("START FAIL %s: %0d of %0d samples differ", test, mismatches, samples);
        end
    end

endmodule

bind dtof_top start_compare u_start_compare (.*);
