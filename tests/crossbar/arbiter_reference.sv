// Reference for tests/crossbar: the round-robin arbiter before it gave a
// one-hot grant.
module arbiter_reference (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] request,
    input  logic       advance,
    output logic       found,
    output logic [1:0] winner
);

    // mask holds the requesters after the last winner
    logic [3:0] mask;
    logic [3:0] masked;
    logic [3:0] candidates;

    assign masked = request & mask;
    assign candidates = masked != 4'd0 ? masked : request;
    assign found = request != 4'd0;

    always_comb begin
        if (candidates[0]) begin
            winner = 2'd0;
        end else if (candidates[1]) begin
            winner = 2'd1;
        end else if (candidates[2]) begin
            winner = 2'd2;
        end else if (candidates[3]) begin
            winner = 2'd3;
        end else begin
            winner = 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask <= '0;
        end else if (advance && found) begin
            mask <= 4'b1110 << winner;
        end
    end

endmodule
