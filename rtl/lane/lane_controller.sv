module lane_controller (
    input  logic             clk,
    input  logic             gated_clk,
    input  logic             reset,
    input  logic             ctl_calibrate,
    input  logic [7:0][15:0] skews,
    input  logic             update_valid,
    input  logic             event_idle,
    input  logic             fetch_idle,
    output logic             start,
    output logic             gate_enable,
    output logic             skew_wb_valid,
    output logic [1:0]       skew_wb_word,
    output logic [31:0]      skew_wb_data,
    input  logic             skew_wb_credit,
    output logic             sts_idle
);

    logic       calibrate_q;
    logic       calibrating;
    logic [3:0] pixels_done;
    logic [2:0] words_sent;
    logic       credit_q;
    logic [2:0] credits;
    logic       send;

    assign start = calibrate_q && !calibrating;

    // open in reset as well, so that the gated registers are reset, and at
    // the start edge, at which the fetch begins
    assign gate_enable = reset || calibrate_q || calibrating;

    // word w goes out once pixels 2w and 2w+1 hold their new skews
    assign send = calibrating && !words_sent[2] && (pixels_done >= {words_sent, 1'b0} + 4'd2)
                  && ((credits != 3'd0) || credit_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            calibrate_q <= 1'b0;
            calibrating <= 1'b0;
            pixels_done <= 4'd0;
            words_sent <= 3'd0;
        end else begin
            calibrate_q <= ctl_calibrate;
            if (start) begin
                calibrating <= 1'b1;
                pixels_done <= 4'd0;
                words_sent <= 3'd0;
            end else begin
                pixels_done <= pixels_done + 4'(update_valid);
                words_sent <= words_sent + 3'(send);
                if (send && (words_sent == 3'd3)) begin
                    calibrating <= 1'b0;
                end
            end
        end
    end

    // write-back
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_q <= 1'b0;
            credits <= 3'd4;
            skew_wb_valid <= 1'b0;
        end else begin
            credit_q <= skew_wb_credit;
            credits <= credits - 3'(send) + 3'(credit_q);
            skew_wb_valid <= send;
        end
    end

    // a word is only sent while calibrating, so its register is on the gated clock
    always_ff @(posedge gated_clk) begin
        if (send) begin
            skew_wb_word <= words_sent[1:0];
            skew_wb_data <= {skews[{words_sent[1:0], 1'b1}], skews[{words_sent[1:0], 1'b0}]};
        end
    end

    // status
    always_ff @(posedge clk) begin
        if (reset) begin
            sts_idle <= 1'b0;
        end else begin
            sts_idle <= event_idle && fetch_idle && !calibrating && !calibrate_q && (credits == 3'd4);
        end
    end

endmodule
