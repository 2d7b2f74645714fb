module dtof_lane #(
    parameter int LAGS = 17
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  lane_id,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        ev_valid,
    input  logic [15:0] ev_data,
    output logic        ev_credit,
    output logic        upd0_valid,
    output logic [4:0]  upd0_pixel,
    output logic [5:0]  upd0_bin,
    output logic [4:0]  upd0_weight,
    input  logic        upd0_credit,
    output logic        upd1_valid,
    output logic [4:0]  upd1_pixel,
    output logic [5:0]  upd1_bin,
    output logic [4:0]  upd1_weight,
    input  logic        upd1_credit,
    output logic        rd_valid,
    output logic [4:0]  rd_pixel,
    output logic [5:0]  rd_bin,
    input  logic        rd_credit,
    input  logic        rsp_valid,
    input  logic [15:0] rsp_data,
    input  logic [4:0]  rsp_exponent,
    input  logic        skew_ld_valid,
    input  logic [1:0]  skew_ld_word,
    input  logic [31:0] skew_ld_data,
    output logic        skew_wb_valid,
    output logic [1:0]  skew_wb_word,
    output logic [31:0] skew_wb_data,
    input  logic        skew_wb_credit,
    input  logic        tpl_valid,
    input  logic [3:0]  tpl_index,
    input  logic [31:0] tpl_data,
    input  logic        ctl_calibrate,
    output logic        sts_idle,
    output logic        sts_drop
);

    localparam int PASSES = (LAGS < 17) ? 2 : 1;

    logic                  reset;
    logic                  gated_clk;
    logic                  gate_enable;
    logic                  start;
    logic [7:0][15:0]      skews;
    logic                  event_idle;
    logic                  fetch_idle;
    logic                  response_valid;
    logic [15:0]           response_data;
    logic [4:0]            response_exponent;
    logic [5:0]            response_bin;
    logic                  response_pass;
    logic [LAGS-1:0][21:0] sums;
    logic                  sums_valid;
    logic                  sums_pass;
    logic                  update_valid;
    logic [2:0]            update_pixel;
    logic [15:0]           update_skew;

    // the chains are stitched in the flow
    assign scan_out = 2'b00;

    always_ff @(posedge clk) begin
        reset <= !rst_n;
    end

    dtof_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (gate_enable),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    lane_skew_store u_skew_store (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .skew_ld_valid(skew_ld_valid),
        .skew_ld_word (skew_ld_word),
        .skew_ld_data (skew_ld_data),
        .update_valid (update_valid),
        .update_pixel (update_pixel),
        .update_skew  (update_skew),
        .skews        (skews)
    );

    lane_event_pipeline u_event_pipeline (
        .clk        (clk),
        .reset      (reset),
        .lane_id    (lane_id),
        .skews      (skews),
        .ev_valid   (ev_valid),
        .ev_data    (ev_data),
        .ev_credit  (ev_credit),
        .upd0_valid (upd0_valid),
        .upd0_pixel (upd0_pixel),
        .upd0_bin   (upd0_bin),
        .upd0_weight(upd0_weight),
        .upd0_credit(upd0_credit),
        .upd1_valid (upd1_valid),
        .upd1_pixel (upd1_pixel),
        .upd1_bin   (upd1_bin),
        .upd1_weight(upd1_weight),
        .upd1_credit(upd1_credit),
        .sts_drop   (sts_drop),
        .idle       (event_idle)
    );

    // the fetch works only at the start edge and while calibrating, so it
    // shares the correlator's gated clock
    lane_histogram_fetch #(
        .PASSES(PASSES)
    ) u_histogram_fetch (
        .clk              (gated_clk),
        .reset            (reset),
        .start            (start),
        .lane_id          (lane_id),
        .rd_valid         (rd_valid),
        .rd_pixel         (rd_pixel),
        .rd_bin           (rd_bin),
        .rd_credit        (rd_credit),
        .rsp_valid        (rsp_valid),
        .rsp_data         (rsp_data),
        .rsp_exponent     (rsp_exponent),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_exponent(response_exponent),
        .response_bin     (response_bin),
        .response_pass    (response_pass),
        .idle             (fetch_idle)
    );

    lane_correlator #(
        .LAGS(LAGS)
    ) u_correlator (
        .clk              (clk),
        .gated_clk        (gated_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .tpl_valid        (tpl_valid),
        .tpl_index        (tpl_index),
        .tpl_data         (tpl_data),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_exponent(response_exponent),
        .response_bin     (response_bin),
        .response_pass    (response_pass),
        .sums             (sums),
        .sums_valid       (sums_valid),
        .sums_pass        (sums_pass)
    );

    lane_peak_finder #(
        .LAGS(LAGS)
    ) u_peak_finder (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (start),
        .sums        (sums),
        .sums_valid  (sums_valid),
        .sums_pass   (sums_pass),
        .skews       (skews),
        .update_valid(update_valid),
        .update_pixel(update_pixel),
        .update_skew (update_skew)
    );

    lane_controller u_controller (
        .clk           (clk),
        .gated_clk     (gated_clk),
        .reset         (reset),
        .ctl_calibrate (ctl_calibrate),
        .skews         (skews),
        .update_valid  (update_valid),
        .event_idle    (event_idle),
        .fetch_idle    (fetch_idle),
        .start         (start),
        .gate_enable   (gate_enable),
        .skew_wb_valid (skew_wb_valid),
        .skew_wb_word  (skew_wb_word),
        .skew_wb_data  (skew_wb_data),
        .skew_wb_credit(skew_wb_credit),
        .sts_idle      (sts_idle)
    );

endmodule
