module lane_requester (
    input  logic       clk,
    input  logic       reset,
    input  logic       push,
    input  logic [4:0] push_pixel,
    input  logic [5:0] push_bin,
    input  logic [4:0] push_weight,
    input  logic       credit,
    output logic [2:0] count,
    output logic       idle,
    output logic       out_valid,
    output logic [4:0] out_pixel,
    output logic [5:0] out_bin,
    output logic [4:0] out_weight
);

    logic [15:0] entries [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic        credit_q;
    logic [2:0]  credits;
    logic        send;

    assign send = (count != 3'd0) && ((credits != 3'd0) || credit_q);
    assign idle = (count == 3'd0) && !out_valid && (credits == 3'd4);

    // fifo
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= {push_pixel, push_bin, push_weight};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer <= read_pointer + 2'(send);
            count <= count + 3'(push) - 3'(send);
        end
    end

    // credits and output register
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_q <= 1'b0;
            credits <= 3'd4;
            out_valid <= 1'b0;
        end else begin
            credit_q <= credit;
            credits <= credits - 3'(send) + 3'(credit_q);
            out_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            {out_pixel, out_bin, out_weight} <= entries[read_pointer];
        end
    end

endmodule
