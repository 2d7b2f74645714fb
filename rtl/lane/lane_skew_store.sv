module lane_skew_store (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             skew_ld_valid,
    input  logic [1:0]       skew_ld_word,
    input  logic [31:0]      skew_ld_data,
    input  logic             update_valid,
    input  logic [2:0]       update_pixel,
    input  logic [15:0]      update_skew,
    output logic [7:0][15:0] skews
);

    logic        load_valid;
    logic [1:0]  load_word;
    logic [31:0] load_data;
    logic        store_enable;
    logic        store_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= skew_ld_valid;
        end
    end

    always_ff @(posedge clk) begin
        load_word <= skew_ld_word;
        load_data <= skew_ld_data;
    end

    // skew clock gate
    assign store_enable = load_valid || update_valid;

    dtof_clock_gate u_store_gate (
        .clk      (clk),
        .enable   (store_enable),
        .scan_en  (scan_en),
        .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
            if (load_valid && (load_word == 2'(pixel / 2))) begin
                skews[pixel] <= load_data[16 * (pixel % 2) +: 16];
            end else if (update_valid && (update_pixel == 3'(pixel))) begin
                skews[pixel] <= update_skew;
            end
        end
    end

endmodule
