// Reference for tests/buffer: the four-entry shift queue that the top's credit
// buffer replaced. Entries shift toward slot 0 on a pop, so the head is slot 0.
// The index of the next slot wraps only so that the unreachable select of a
// fifth slot is not out of range.
module shift_queue #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic             credit
);

    // entries shift toward slot 0, so the head is always a register
    logic [3:0]            occupied;
    logic [3:0][WIDTH-1:0] entry;
    logic [3:0]            shifted_occupied;
    logic [3:0][WIDTH-1:0] shifted_entry;
    logic [3:0]            load;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (pop && i < 3) begin
                shifted_occupied[i] = occupied[(i+1)%4];
                shifted_entry[i] = entry[(i+1)%4];
            end else if (pop) begin
                shifted_occupied[i] = 1'b0;
                shifted_entry[i] = entry[i];
            end else begin
                shifted_occupied[i] = occupied[i];
                shifted_entry[i] = entry[i];
            end
        end

        for (int i = 0; i < 4; i++) begin
            if (i == 0) begin
                load[i] = push && !shifted_occupied[i];
            end else begin
                load[i] = push && !shifted_occupied[i] && shifted_occupied[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupied <= '0;
            credit <= 1'b0;
        end else begin
            occupied <= shifted_occupied | load;
            credit <= pop;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (load[i]) begin
                entry[i] <= push_data;
            end else begin
                entry[i] <= shifted_entry[i];
            end
        end
    end

    assign head_valid = occupied[0];
    assign head_data = entry[0];

endmodule
