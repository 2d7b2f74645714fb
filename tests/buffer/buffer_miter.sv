// Miter of the top's credit buffer against a plain four-entry shift queue,
// the reference behaviour of the Interface, section Credits: both see the
// same pushes and pops from reset, and must agree in every cycle on the
// valid head, its word while valid, and the returned credit.
module buffer_miter #(
    parameter int WIDTH = 15
) (
    input logic             clk,
    input logic             rst_n,
    input logic             push,
    input logic [WIDTH-1:0] push_data,
    input logic             pop
);

    logic             ref_valid, dut_valid;
    logic [WIDTH-1:0] ref_data, dut_data;
    logic             ref_credit, dut_credit;
    logic             started = 1'b0;

    shift_queue #(.WIDTH(WIDTH)) u_ref (
        .clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data), .pop(pop),
        .head_valid(ref_valid), .head_data(ref_data), .credit(ref_credit)
    );

    top_credit_buffer #(.WIDTH(WIDTH)) u_dut (
        .clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data), .pop(pop),
        .head_valid(dut_valid), .head_data(dut_data), .credit(dut_credit)
    );

    // both start from a reset; pops and pushes are otherwise free, a pop of
    // an empty queue and a push into a full one included
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    always_ff @(posedge clk) begin
        if (started) begin
            assert (ref_valid == dut_valid);
            assert (ref_credit == dut_credit);
            if (ref_valid) begin
                assert (ref_data == dut_data);
            end
        end
    end

endmodule
