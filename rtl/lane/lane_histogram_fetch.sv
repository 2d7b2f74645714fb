module lane_histogram_fetch #(
    parameter int PASSES = 1
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [1:0]  lane_id,
    output logic        rd_valid,
    output logic [4:0]  rd_pixel,
    output logic [5:0]  rd_bin,
    input  logic        rd_credit,
    input  logic        rsp_valid,
    input  logic [15:0] rsp_data,
    input  logic [4:0]  rsp_exponent,
    output logic        response_valid,
    output logic [15:0] response_data,
    output logic [4:0]  response_exponent,
    output logic [5:0]  response_bin,
    output logic        response_pass,
    output logic        idle
);

    logic       requesting;
    logic [2:0] request_pixel;
    logic       request_pass;
    logic [5:0] request_bin;
    logic       credit_q;
    logic [2:0] credits;
    logic       send;
    logic       last_pass;

    assign send = requesting && ((credits != 3'd0) || credit_q);
    assign last_pass = request_pass == 1'(PASSES - 1);
    assign idle = !requesting && (credits == 3'd4);

    // requests in bin order, pixel by pixel
    always_ff @(posedge clk) begin
        if (reset) begin
            requesting <= 1'b0;
            request_pixel <= 3'd0;
            request_pass <= 1'b0;
            request_bin <= 6'd0;
        end else if (start) begin
            requesting <= 1'b1;
            request_pixel <= 3'd0;
            request_pass <= 1'b0;
            request_bin <= 6'd0;
        end else if (send) begin
            request_bin <= request_bin + 6'd1;
            if (request_bin == 6'd63) begin
                request_pass <= !last_pass;
                if (last_pass) begin
                    request_pixel <= request_pixel + 3'd1;
                    if (request_pixel == 3'd7) begin
                        requesting <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_q <= 1'b0;
            credits <= 3'd4;
            rd_valid <= 1'b0;
        end else begin
            credit_q <= rd_credit;
            credits <= credits - 3'(send) + 3'(credit_q);
            rd_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            rd_pixel <= {lane_id, request_pixel};
            rd_bin <= request_bin;
        end
    end

    // responses, counted in request order
    always_ff @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_data <= rsp_data;
        response_exponent <= rsp_exponent;
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            response_bin <= 6'd0;
            response_pass <= 1'b0;
        end else if (response_valid) begin
            response_bin <= response_bin + 6'd1;
            if (response_bin == 6'd63) begin
                response_pass <= (PASSES > 1) && !response_pass;
            end
        end
    end

endmodule
