module top_credit_buffer #(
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

    // The pop is decided across all four lanes in one cycle, so it reaches
    // only the head register and the ring's pointers, never the ring itself.
    // A push is always written into the ring's next free slot, of which a
    // four-slot ring behind the head always has one, and is kept only if the
    // head does not take it directly. The queue holds four words.
    logic [3:0][WIDTH-1:0] ring;
    logic [1:0]            read_slot;
    logic [1:0]            write_slot;
    logic [1:0]            count;
    logic                  ring_empty;
    logic                  full;
    logic                  take;
    logic                  keep;
    logic [WIDTH-1:0]      oldest;

    assign ring_empty = count == 2'd0;
    assign full = head_valid && count == 2'd3;

    // the head takes a word when it is empty or popped
    assign take = pop || !head_valid;
    // the ring keeps a pushed word unless the head takes it or the queue is full
    assign keep = push && !(take && ring_empty) && (!full || pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            read_slot <= 2'd0;
            write_slot <= 2'd0;
            count <= 2'd0;
            credit <= 1'b0;
        end else begin
            if (take) begin
                head_valid <= !ring_empty || push;
            end
            if (take && !ring_empty) begin
                read_slot <= read_slot + 2'd1;
            end
            if (keep) begin
                write_slot <= write_slot + 2'd1;
            end
            count <= count + 2'(keep) - 2'(take && !ring_empty);
            credit <= pop;
        end
    end

    always_comb begin
        oldest = ring[0];
        for (int i = 1; i < 4; i++) begin
            if (read_slot == 2'(i)) begin
                oldest = ring[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && (!ring_empty || push)) begin
            head_data <= ring_empty ? push_data : oldest;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (push && write_slot == 2'(i)) begin
                ring[i] <= push_data;
            end
        end
    end

endmodule
