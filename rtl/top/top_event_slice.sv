module top_event_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic [15:0] ev_data,

    input  logic        accept,
    input  logic        row_start,
    output logic        closed,
    output logic        drained,

    output logic        lane_valid,
    output logic [15:0] lane_data,
    input  logic        lane_credit
);

    // the head entry drives lane_data, and lane_valid marks the cycle it is sent
    logic        ready;
    logic        head_waiting;
    logic        spare_full;
    logic [15:1] head;
    logic [15:1] spare;
    logic        credit_return;
    logic [2:0]  credits;

    logic        transfer;
    logic        event_in;
    logic        row_end_in;
    logic [2:0]  available;
    logic        head_next;
    logic        send;
    logic        spare_next;

    assign ev_ready = ready && rst_sync_n;
    assign transfer = ev_valid && ev_ready;
    assign event_in = transfer && !ev_data[0];
    assign row_end_in = transfer && ev_data[0];

    assign available = credits + {2'd0, credit_return};
    assign head_next = head_waiting || spare_full || event_in;
    assign send = head_next && available != 3'd0;
    assign spare_next = head_waiting ? (spare_full || event_in) : (spare_full && event_in);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            head_waiting <= 1'b0;
            spare_full <= 1'b0;
            lane_valid <= 1'b0;
            credit_return <= 1'b0;
            credits <= 3'd4;
            closed <= 1'b0;
        end else begin
            ready <= accept && !closed && !row_end_in && !(head_next && !send && spare_next);
            head_waiting <= head_next && !send;
            spare_full <= spare_next;
            lane_valid <= send;
            credit_return <= lane_credit;
            credits <= available - {2'd0, send};
            if (row_start) begin
                closed <= 1'b0;
            end else if (row_end_in) begin
                closed <= 1'b1;
            end
        end
    end

    // head and spare words
    always_ff @(posedge clk) begin
        if (!head_waiting) begin
            head <= spare_full ? spare : ev_data[15:1];
        end
        if (head_waiting || spare_full) begin
            if (event_in) begin
                spare <= ev_data[15:1];
            end
        end
    end

    // bit 0 is not stored: the spare only takes events, whose bit 0 is 0, and
    // the lane never reads bit 0 of the word it is sent
    assign lane_data = {head, 1'b0};

    assign drained = !head_waiting && !spare_full && !lane_valid && available == 3'd4;

endmodule
