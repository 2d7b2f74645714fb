// Gates opened by a phase hold registers that must be idle outside it. At
// every rising edge that a gate blocks after the first reset, the inputs and
// registers of its group are checked to be idle, so no push, pop or credit is
// lost.
module gate_checks_top (
    input logic        clk,
    input logic        top_rst_n,
    input logic        scan_en,
    input logic        accumulate_enable,
    input logic        calibrate_enable,
    input logic [3:0]  upd0_valid,
    input logic [3:0]  upd1_valid,
    input logic [3:0]  upd0_credit,
    input logic [3:0]  upd1_credit,
    input logic [3:0]  upd0_head_valid,
    input logic [3:0]  upd1_head_valid,
    input logic [3:0]  rd_valid,
    input logic [3:0]  rd_credit,
    input logic [3:0]  rd_head_valid,
    input logic [3:0]  rsp_valid,
    input logic [3:0]  response_read,
    input logic [3:0]  skew_wb_valid,
    input logic [3:0]  skew_wb_credit,
    input logic        writeback_empty
);

    localparam int REPORT_LIMIT = 10;

    task automatic fault(input string text);
        ports_tally::gate_faults = ports_tally::gate_faults + 1;
        if (ports_tally::gate_faults <= REPORT_LIMIT) begin
            $display("gate: %0t %m: %s", $time, text);
        end
    endtask

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (!top_rst_n) begin
            armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (armed && !scan_en && !accumulate_enable) begin
            if ((upd0_valid | upd1_valid) != '0) fault("update pushed while the accumulate gate is closed");
            if ((upd0_credit | upd1_credit) != '0) fault("update credit held while the accumulate gate is closed");
            if ((upd0_head_valid | upd1_head_valid) != '0) fault("update waits while the accumulate gate is closed");
        end
        if (armed && !scan_en && !calibrate_enable) begin
            if (rd_valid != '0) fault("read pushed while the calibrate gate is closed");
            if (rd_credit != '0) fault("read credit held while the calibrate gate is closed");
            if (rd_head_valid != '0) fault("read waits while the calibrate gate is closed");
            if (rsp_valid != '0 || response_read != '0) fault("response while the calibrate gate is closed");
            if (skew_wb_valid != '0) fault("write-back pushed while the calibrate gate is closed");
            if (skew_wb_credit != '0) fault("write-back credit held while the calibrate gate is closed");
            if (!writeback_empty) fault("write-back waits while the calibrate gate is closed");
        end
    end

endmodule

module gate_checks_lane (
    input logic       clk,
    input logic       reset,
    input logic       scan_en,
    input logic       gate_enable,
    input logic       rsp_valid,
    input logic       rd_credit,
    input logic       rd_valid,
    input logic       requesting,
    input logic [2:0] credits,
    input logic       credit_q,
    input logic       response_valid,
    input logic       sample_valid,
    input logic       product_valid,
    input logic       sums_valid,
    input logic       send
);

    localparam int REPORT_LIMIT = 10;

    task automatic fault(input string text);
        ports_tally::gate_faults = ports_tally::gate_faults + 1;
        if (ports_tally::gate_faults <= REPORT_LIMIT) begin
            $display("gate: %0t %m: %s", $time, text);
        end
    endtask

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (armed && !scan_en && !gate_enable) begin
            if (rsp_valid || rd_credit) fault("response or read credit while the lane gate is closed");
            if (rd_valid || requesting || credits != 3'd4 || credit_q) fault("fetch busy while the lane gate is closed");
            if (response_valid || sample_valid || product_valid || sums_valid) fault("correlator busy while the lane gate is closed");
            if (send) fault("write-back sent while the lane gate is closed");
        end
    end

endmodule

bind dtof_top gate_checks_top u_gate_checks (
    .clk              (clk),
    .top_rst_n        (top_rst_n),
    .scan_en          (scan_en),
    .accumulate_enable(accumulate_enable),
    .calibrate_enable (calibrate_enable),
    .upd0_valid       (upd0_valid),
    .upd1_valid       (upd1_valid),
    .upd0_credit      (upd0_credit),
    .upd1_credit      (upd1_credit),
    .upd0_head_valid  (u_crossbar.upd0_head_valid),
    .upd1_head_valid  (u_crossbar.upd1_head_valid),
    .rd_valid         (rd_valid),
    .rd_credit        (rd_credit),
    .rd_head_valid    (u_crossbar.rd_head_valid),
    .rsp_valid        (rsp_valid),
    .response_read    (response_read),
    .skew_wb_valid    (skew_wb_valid),
    .skew_wb_credit   (skew_wb_credit),
    .writeback_empty  (writeback_empty)
);

bind dtof_lane gate_checks_lane u_gate_checks (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .gate_enable   (gate_enable),
    .rsp_valid     (rsp_valid),
    .rd_credit     (rd_credit),
    .rd_valid      (rd_valid),
    .requesting    (u_histogram_fetch.requesting),
    .credits       (u_histogram_fetch.credits),
    .credit_q      (u_histogram_fetch.credit_q),
    .response_valid(response_valid),
    .sample_valid  (u_correlator.sample_valid),
    .product_valid (u_correlator.product_valid),
    .sums_valid    (sums_valid),
    .send          (u_controller.send)
);
