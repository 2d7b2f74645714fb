module lane_correlator #(
    parameter int LAGS = 17
) (
    input  logic                  clk,
    input  logic                  gated_clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  tpl_valid,
    input  logic [3:0]            tpl_index,
    input  logic [31:0]           tpl_data,
    input  logic                  response_valid,
    input  logic [15:0]           response_data,
    input  logic [4:0]            response_exponent,
    input  logic [5:0]            response_bin,
    input  logic                  response_pass,
    output logic [LAGS-1:0][21:0] sums,
    output logic                  sums_valid,
    output logic                  sums_pass
);

    localparam int GROUP = 4;
    localparam int COPIES = (LAGS + GROUP - 1) / GROUP;

    // template copy
    logic        beat_valid;
    logic [3:0]  beat_index;
    logic [31:0] beat_data;
    logic [7:0]  template_bins [64];
    logic        template_clk;

    // scaler and window feed
    logic [4:0]  shift;
    logic [7:0]  scaled;
    logic [7:0]  feed_index;
    logic [7:0]  feed;

    // gated pipeline
    logic [COPIES-1:0][7:0] sample;
    logic        sample_valid;
    logic        sample_first;
    logic        sample_last;
    logic        sample_pass;
    logic [7:0]  window [LAGS];
    logic [15:0] product [LAGS];
    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic        product_pass;
    logic [7:0]  accumulator_low [LAGS];
    logic [7:0]  accumulator_middle [LAGS];
    logic [5:0]  accumulator_high [LAGS];
    logic        carry_low [LAGS];
    logic        carry_middle [LAGS];
    logic [8:0]  middle_resolved [LAGS];

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= tpl_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_index <= tpl_index;
        beat_data <= tpl_data;
    end

    // template copy gate
    dtof_clock_gate u_template_gate (
        .clk      (clk),
        .enable   (beat_valid),
        .scan_en  (scan_en),
        .gated_clk(template_clk)
    );

    always_ff @(posedge template_clk) begin
        for (int bin = 0; bin < 64; bin++) begin
            if (beat_index == 4'(bin / 4)) begin
                template_bins[bin] <= beat_data[8 * (bin % 4) +: 8];
            end
        end
    end

    // scale the count to 8 bits by the pixel's exponent
    assign shift = (response_exponent > 5'd8) ? response_exponent - 5'd8 : 5'd0;
    assign scaled = 8'(response_data >> shift);

    // unit j holds lag j - 8 in the first pass and lag j - 8 + LAGS in the second
    assign feed_index = response_pass ? {2'b00, response_bin} - 8'(LAGS - 8) : {2'b00, response_bin} + 8'd8;
    assign feed = (feed_index[7:6] == 2'b00) ? template_bins[feed_index[5:0]] : 8'd0;

    // samples and window
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= response_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        sample_first <= response_bin == 6'd0;
        sample_last <= response_bin == 6'd63;
        sample_pass <= response_pass;
    end

    // one sample copy for every four lags limits the fanout, and keep stops
    // synthesis from merging the copies again
    (* keep *)
    always_ff @(posedge gated_clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            sample[copy] <= scaled;
        end
    end

    // the window loads whole at bin 0, so one pixel follows another without
    // a refill gap
    always_ff @(posedge gated_clk) begin
        if (response_valid) begin
            if (response_bin == 6'd0) begin
                for (int lag = 0; lag < LAGS; lag++) begin
                    if (lag <= 8) begin
                        window[lag] <= response_pass ? 8'd0 : template_bins[(lag <= 8) ? 8 - lag : 0];
                    end else begin
                        window[lag] <= 8'd0;
                    end
                end
            end else begin
                window[0] <= feed;
                for (int lag = 1; lag < LAGS; lag++) begin
                    window[lag] <= window[lag - 1];
                end
            end
        end
    end

    // products
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= sample_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        product_first <= sample_first;
        product_last <= sample_last;
        product_pass <= sample_pass;
        for (int lag = 0; lag < LAGS; lag++) begin
            product[lag] <= sample[lag / GROUP] * window[lag];
        end
    end

    // accumulators
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            sums_valid <= 1'b0;
        end else begin
            sums_valid <= product_valid && product_last;
        end
    end

    // each accumulator is cut into 8, 8 and 6 bits and a carry reaches the
    // next part a cycle later, so no add is wider than 9 bits. sums adds the
    // carries still pending.
    always_ff @(posedge gated_clk) begin
        sums_pass <= product_pass;
        if (product_valid) begin
            for (int lag = 0; lag < LAGS; lag++) begin
                if (product_first) begin
                    {carry_low[lag], accumulator_low[lag]} <= {1'b0, product[lag][7:0]};
                    {carry_middle[lag], accumulator_middle[lag]} <= {1'b0, product[lag][15:8]};
                    accumulator_high[lag] <= 6'd0;
                end else begin
                    {carry_low[lag], accumulator_low[lag]} <= 9'(accumulator_low[lag]) + 9'(product[lag][7:0]);
                    {carry_middle[lag], accumulator_middle[lag]} <= 9'(accumulator_middle[lag]) + 9'(product[lag][15:8])
                                                                    + 9'(carry_low[lag]);
                    accumulator_high[lag] <= accumulator_high[lag] + 6'(carry_middle[lag]);
                end
            end
        end
    end

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_sums
        assign middle_resolved[lag] = 9'(accumulator_middle[lag]) + 9'(carry_low[lag]);
        assign sums[lag] = {accumulator_high[lag] + 6'(carry_middle[lag]) + 6'(middle_resolved[lag][8]),
                            middle_resolved[lag][7:0], accumulator_low[lag]};
    end

endmodule
