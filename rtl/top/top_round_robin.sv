module top_round_robin (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] request,
    input  logic       advance,
    output logic       found,
    output logic [3:0] grant,
    output logic [1:0] winner
);

    // mask holds the requesters after the last winner
    logic [3:0] mask;
    logic [3:0] masked;
    logic [3:0] candidates;

    assign masked = request & mask;
    assign candidates = masked != 4'd0 ? masked : request;
    assign found = request != 4'd0;

    // lowest candidate, one-hot, so that grants need no decoder
    assign grant[0] = candidates[0];
    assign grant[1] = candidates[1] && !candidates[0];
    assign grant[2] = candidates[2] && candidates[1:0] == 2'd0;
    assign grant[3] = candidates[3] && candidates[2:0] == 3'd0;
    assign winner = {grant[3] || grant[2], grant[3] || grant[1]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask <= '0;
        end else if (advance && found) begin
            mask <= {grant[2:0] != 3'd0, grant[1:0] != 2'd0, grant[0], 1'b0};
        end
    end

endmodule
