module lane_peak_finder #(
    parameter int LAGS = 17
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  start,
    input  logic [LAGS-1:0][21:0] sums,
    input  logic                  sums_valid,
    input  logic                  sums_pass,
    input  logic [7:0][15:0]      skews,
    output logic                  update_valid,
    output logic [2:0]            update_pixel,
    output logic [15:0]           update_skew
);

    localparam int PASSES = (LAGS < 17) ? 2 : 1;

    typedef enum logic [3:0] {
        IDLE,
        SCAN,
        FORM_LOW,
        FORM_HIGH,
        SPLIT_LOW,
        SPLIT_HIGH,
        PREPARE,
        DIVIDE_LOW,
        DIVIDE_HIGH,
        ROUND_LOW,
        ROUND_HIGH,
        STEP,
        ADD_LOW,
        ADD_HIGH
    } state_t;

    state_t      state;
    logic        fit_enable;
    logic        fit_clk;
    logic [2:0]  pixel;
    logic [16:0][21:0] copy;
    logic [4:0]  index;
    logic        better;

    // peak and neighbours
    logic [21:0] peak_value;
    logic [4:0]  peak_index;
    logic [21:0] previous;
    logic [21:0] low;
    logic [21:0] high;
    logic        take_high;

    // parabolic fit
    logic [21:0] rise;
    logic [21:0] fall;
    logic [22:0] forward;
    logic [21:0] backward;
    logic        rise_borrow;
    logic        fall_borrow;
    logic        forward_borrow;
    logic        backward_borrow;
    logic [23:0] denominator;
    logic        denominator_carry;
    logic        negative;
    logic        edge_lag;
    logic        unchanged;
    logic [27:0] remainder;
    logic [27:0] divisor;
    logic [13:0] trial_low;
    logic        trial_borrow;
    logic [14:0] trial_high;
    logic [3:0]  quotient;
    logic [1:0]  step_count;
    logic        round_borrow;
    logic        round_up;

    // skew update
    logic [5:0]  lag;
    logic [4:0]  fit_magnitude;
    logic [5:0]  fit;
    logic [10:0] step;
    logic [15:0] current;
    logic [7:0]  total_low;
    logic        total_carry;
    logic [8:0]  total_high;

    assign better = (index == 5'd0) || (copy[0] > peak_value);
    assign trial_high = {1'b0, remainder[27:14]} - {1'b0, divisor[27:14]} - 15'(trial_borrow);

    assign lag = {1'b0, peak_index} - 6'd8;
    assign fit_magnitude = {1'b0, quotient} + 5'(round_up);
    assign fit = edge_lag ? 6'd0 : (negative ? 6'd0 - {1'b0, fit_magnitude} : {1'b0, fit_magnitude});
    assign total_high = {current[15], current[15:8]} + {{6{step[10]}}, step[10:8]} + 9'(total_carry);

    // datapath clock gate, open from the sums' arrival until the skew update
    assign fit_enable = sums_valid || (state != IDLE);

    dtof_clock_gate u_fit_gate (
        .clk      (clk),
        .enable   (fit_enable),
        .scan_en  (scan_en),
        .gated_clk(fit_clk)
    );

    // the copy frees the accumulators for the next pixel while this one is
    // fitted, and shifts towards entry 0 after loading. Only the SCAN state
    // reads it, and after its 17 shifts every entry holds the same sum, so
    // the shift may run on through the fit.
    always_ff @(posedge fit_clk) begin
        if (sums_valid) begin
            for (int unit = 0; unit < LAGS; unit++) begin
                if (!sums_pass) begin
                    copy[unit] <= sums[unit];
                end else if (LAGS + unit < 17) begin
                    copy[(LAGS + unit < 17) ? LAGS + unit : 0] <= sums[unit];
                end
            end
        end else begin
            for (int entry = 0; entry < 16; entry++) begin
                copy[entry] <= copy[entry + 1];
            end
        end
    end

    // sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            pixel <= 3'd0;
            update_valid <= 1'b0;
        end else begin
            update_valid <= 1'b0;
            if (start) begin
                pixel <= 3'd0;
            end
            case (state)
                IDLE: begin
                    if (sums_valid && (sums_pass == 1'(PASSES - 1))) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (index == 5'd16) begin
                        state <= FORM_LOW;
                    end
                end
                FORM_LOW: state <= FORM_HIGH;
                FORM_HIGH: state <= SPLIT_LOW;
                SPLIT_LOW: state <= SPLIT_HIGH;
                SPLIT_HIGH: state <= PREPARE;
                PREPARE: state <= DIVIDE_LOW;
                DIVIDE_LOW: state <= DIVIDE_HIGH;
                DIVIDE_HIGH: begin
                    if (step_count == 2'd3) begin
                        state <= ROUND_LOW;
                    end else begin
                        state <= DIVIDE_LOW;
                    end
                end
                ROUND_LOW: state <= ROUND_HIGH;
                ROUND_HIGH: state <= STEP;
                STEP: state <= ADD_LOW;
                ADD_LOW: state <= ADD_HIGH;
                ADD_HIGH: begin
                    state <= IDLE;
                    update_valid <= 1'b1;
                    pixel <= pixel + 3'd1;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // wide sums and differences take two cycles, the low part first with its
    // carry or borrow registered
    always_ff @(posedge fit_clk) begin
        case (state)
            IDLE: begin
                index <= 5'd0;
            end

            // lowest lag of the largest sum, and the sums on either side
            SCAN: begin
                index <= index + 5'd1;
                previous <= copy[0];
                take_high <= better;
                if (better) begin
                    peak_value <= copy[0];
                    peak_index <= index;
                    low <= previous;
                end
                if (take_high) begin
                    high <= copy[0];
                end
            end

            // m - a, m - c, c - a and a - c
            FORM_LOW: begin
                {rise_borrow, rise[11:0]} <= {1'b0, peak_value[11:0]} - {1'b0, low[11:0]};
                {fall_borrow, fall[11:0]} <= {1'b0, peak_value[11:0]} - {1'b0, high[11:0]};
                {forward_borrow, forward[11:0]} <= {1'b0, high[11:0]} - {1'b0, low[11:0]};
                {backward_borrow, backward[11:0]} <= {1'b0, low[11:0]} - {1'b0, high[11:0]};
                edge_lag <= (peak_index == 5'd0) || (peak_index == 5'd16);
                unchanged <= peak_value == 22'd0;
            end
            FORM_HIGH: begin
                rise[21:12] <= peak_value[21:12] - low[21:12] - 10'(rise_borrow);
                fall[21:12] <= peak_value[21:12] - high[21:12] - 10'(fall_borrow);
                forward[22:12] <= {1'b0, high[21:12]} - {1'b0, low[21:12]} - 11'(forward_borrow);
                backward[21:12] <= low[21:12] - high[21:12] - 10'(backward_borrow);
            end

            // denominator D = (m - a) + (m - c)
            SPLIT_LOW: begin
                {denominator_carry, denominator[11:0]} <= {1'b0, rise[11:0]} + {1'b0, fall[11:0]};
            end
            SPLIT_HIGH: begin
                denominator[23:12] <= {2'b00, rise[21:12]} + {2'b00, fall[21:12]} + 12'(denominator_carry);
            end

            // 16 |c - a| divided by 2D, quotient 0 to 8
            PREPARE: begin
                negative <= forward[22];
                remainder <= {2'b00, forward[22] ? backward : forward[21:0], 4'b0000};
                divisor <= {denominator, 4'b0000};
                step_count <= 2'd0;
                if (!edge_lag && (denominator == 24'd0)) begin
                    unchanged <= 1'b1;
                end
            end
            DIVIDE_LOW: begin
                {trial_borrow, trial_low} <= {1'b0, remainder[13:0]} - {1'b0, divisor[13:0]};
            end
            DIVIDE_HIGH: begin
                if (!trial_high[14]) begin
                    remainder <= {trial_high[13:0], trial_low};
                end
                quotient <= {quotient[2:0], !trial_high[14]};
                divisor <= divisor >> 1;
                step_count <= step_count + 2'd1;
            end

            // round half away from zero: add one when the remainder reaches D
            ROUND_LOW: begin
                round_borrow <= remainder[11:0] < denominator[11:0];
            end
            ROUND_HIGH: begin
                round_up <= {1'b0, remainder[27:12]} >= ({5'b00000, denominator[23:12]} + 17'(round_borrow));
            end

            // new skew s + 2 (16 p + d), saturated
            STEP: begin
                step <= unchanged ? 11'd0 : {lag, 5'b00000} + {{4{fit[5]}}, fit, 1'b0};
                current <= skews[pixel];
            end
            ADD_LOW: begin
                {total_carry, total_low} <= {1'b0, current[7:0]} + {1'b0, step[7:0]};
            end
            ADD_HIGH: begin
                update_pixel <= pixel;
                if (total_high[8] != total_high[7]) begin
                    update_skew <= total_high[8] ? 16'h8000 : 16'h7fff;
                end else begin
                    update_skew <= {total_high[7:0], total_low};
                end
            end
            default: begin
            end
        endcase
    end

endmodule
