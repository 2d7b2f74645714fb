module lane_event_pipeline (
    input  logic             clk,
    input  logic             reset,
    input  logic [1:0]       lane_id,
    input  logic [7:0][15:0] skews,
    input  logic             ev_valid,
    input  logic [15:0]      ev_data,
    output logic             ev_credit,
    output logic             upd0_valid,
    output logic [4:0]       upd0_pixel,
    output logic [5:0]       upd0_bin,
    output logic [4:0]       upd0_weight,
    input  logic             upd0_credit,
    output logic             upd1_valid,
    output logic [4:0]       upd1_pixel,
    output logic [5:0]       upd1_bin,
    output logic [4:0]       upd1_weight,
    input  logic             upd1_credit,
    output logic             sts_drop,
    output logic             idle
);

    // input buffer, written straight from the port
    logic [14:0] buffer [4];
    logic [1:0]  buffer_write;
    logic [1:0]  buffer_read;
    logic [2:0]  buffer_count;
    logic [14:0] head;
    logic        pop;

    // skew lookup stage
    logic        lookup_valid;
    logic [4:0]  lookup_column;
    logic [9:0]  lookup_time;
    logic [15:0] lookup_skew;
    logic        lookup_foreign;

    // subtraction stage
    logic        corrected_valid;
    logic [4:0]  corrected_column;
    logic        corrected_foreign;
    logic [12:0] corrected_time;
    logic [16:0] difference;

    // bin split
    logic [8:0]  bin_low;
    logic [3:0]  fraction;
    logic [5:0]  bin_high;
    logic [4:0]  weight_low;
    logic        low_in_range;
    logic        high_in_range;
    logic        low_update;
    logic        high_update;
    logic        drop;

    // requesters
    logic        push0;
    logic [5:0]  push0_bin;
    logic [4:0]  push0_weight;
    logic        push1;
    logic [5:0]  push1_bin;
    logic [4:0]  push1_weight;
    logic [2:0]  count0;
    logic [2:0]  count1;
    logic        idle0;
    logic        idle1;
    logic [2:0]  in_flight;
    logic        room;

    assign head = buffer[buffer_read];

    // an event leaves the buffer only when both requester fifos can take it
    // along with every event already in the two stages behind
    assign in_flight = 3'(lookup_valid) + 3'(corrected_valid);
    assign room = (count0 + in_flight <= 3'd3) && (count1 + in_flight <= 3'd3);
    assign pop = (buffer_count != 3'd0) && room;

    // the free entry at the write pointer takes the port every cycle and
    // ev_valid only moves the pointer, which keeps the input path short
    always_ff @(posedge clk) begin
        if (buffer_count != 3'd4) begin
            buffer[buffer_write] <= ev_data[15:1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
            ev_credit <= 1'b0;
        end else begin
            buffer_write <= buffer_write + 2'(ev_valid);
            buffer_read <= buffer_read + 2'(pop);
            buffer_count <= buffer_count + 3'(ev_valid) - 3'(pop);
            ev_credit <= pop;
        end
    end

    // skew lookup
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        lookup_column <= head[14:10];
        lookup_time <= head[9:0];
        lookup_skew <= skews[head[12:10]];
        lookup_foreign <= head[14:13] != lane_id;
    end

    // skew subtraction
    assign difference = {3'b000, lookup_time, 4'b0000} - {lookup_skew[15], lookup_skew};

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_valid <= 1'b0;
        end else begin
            corrected_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        corrected_column <= lookup_column;
        corrected_foreign <= lookup_foreign;
        corrected_time <= difference[16:4];
    end

    // bin split and range checks
    assign bin_low = corrected_time[12:4];
    assign fraction = corrected_time[3:0];
    assign bin_high = bin_low[5:0] + 6'd1;
    assign weight_low = 5'd16 - {1'b0, fraction};
    assign low_in_range = bin_low[8:6] == 3'b000;
    assign high_in_range = (fraction != 4'd0) && ((low_in_range && (bin_low[5:0] != 6'd63)) || (bin_low == 9'h1ff));
    assign low_update = corrected_valid && !corrected_foreign && low_in_range;
    assign high_update = corrected_valid && !corrected_foreign && high_in_range;
    assign drop = corrected_valid && (corrected_foreign || (!low_in_range && !high_in_range));

    // even bins go to upd0, odd bins to upd1
    assign push0 = bin_low[0] ? high_update : low_update;
    assign push0_bin = bin_low[0] ? bin_high : bin_low[5:0];
    assign push0_weight = bin_low[0] ? {1'b0, fraction} : weight_low;
    assign push1 = bin_low[0] ? low_update : high_update;
    assign push1_bin = bin_low[0] ? bin_low[5:0] : bin_high;
    assign push1_weight = bin_low[0] ? weight_low : {1'b0, fraction};

    always_ff @(posedge clk) begin
        if (reset) begin
            sts_drop <= 1'b0;
        end else begin
            sts_drop <= drop;
        end
    end

    lane_requester u_requester0 (
        .clk        (clk),
        .reset      (reset),
        .push       (push0),
        .push_pixel (corrected_column),
        .push_bin   (push0_bin),
        .push_weight(push0_weight),
        .credit     (upd0_credit),
        .count      (count0),
        .idle       (idle0),
        .out_valid  (upd0_valid),
        .out_pixel  (upd0_pixel),
        .out_bin    (upd0_bin),
        .out_weight (upd0_weight)
    );

    lane_requester u_requester1 (
        .clk        (clk),
        .reset      (reset),
        .push       (push1),
        .push_pixel (corrected_column),
        .push_bin   (push1_bin),
        .push_weight(push1_weight),
        .credit     (upd1_credit),
        .count      (count1),
        .idle       (idle1),
        .out_valid  (upd1_valid),
        .out_pixel  (upd1_pixel),
        .out_bin    (upd1_bin),
        .out_weight (upd1_weight)
    );

    assign idle = (buffer_count == 3'd0) && !lookup_valid && !corrected_valid && idle0 && idle1;

endmodule
