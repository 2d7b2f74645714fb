module top_template (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        clear_active,
    input  logic        accumulate,
    input  logic [31:0] word,
    input  logic        form_start,
    output logic        form_done,
    output logic        template_valid,

    output logic        tpl_valid,
    output logic [3:0]  tpl_index,
    output logic [31:0] tpl_data
);

    // slot j holds the sums of bins 2j and 2j+1, and slot 0 is the head. The
    // slots rotate once per read-out word, so bin order needs no decoder.
    logic [31:0][25:0] sum_low;
    logic [31:0][25:0] sum_high;
    logic [25:0]       sum_bits;
    logic              forming;
    logic [4:0]        form_count;
    logic [4:0]        shift;
    logic [15:0]       first_half;

    logic              adding;
    logic [31:0]       counts;
    logic              rotate;
    logic [25:0]       new_low;
    logic [25:0]       new_high;
    logic [4:0]        length;
    logic [7:0]        scaled_low;
    logic [7:0]        scaled_high;
    logic              sum_clk;

    // the read-out word is registered first, so the adders start from a register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            adding <= 1'b0;
        end else begin
            adding <= accumulate;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate) begin
            counts <= word;
        end
    end

    assign rotate = clear_active || adding || forming;

    always_comb begin
        if (adding) begin
            new_low = sum_low[0] + {10'd0, counts[15:0]};
            new_high = sum_high[0] + {10'd0, counts[31:16]};
        end else begin
            new_low = '0;
            new_high = '0;
        end
    end

    // sum clock gate
    dtof_clock_gate u_sum_gate (
        .clk      (clk),
        .enable   (rotate),
        .scan_en  (scan_en),
        .gated_clk(sum_clk)
    );

    // the sums have no reset: the clear after reset rotates zeros through
    // every slot, which saves a gate on each of the 1664 flip-flops
    always_ff @(posedge sum_clk) begin
        for (int j = 0; j < 31; j++) begin
            sum_low[j] <= sum_low[j+1];
            sum_high[j] <= sum_high[j+1];
        end
        sum_low[31] <= new_low;
        sum_high[31] <= new_high;
    end

    // sums only grow, so the bit length of the OR is that of the largest sum
    always_comb begin
        length = '0;
        for (int i = 0; i < 26; i++) begin
            if (sum_bits[i]) begin
                length = 5'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear_active) begin
            sum_bits <= '0;
            template_valid <= 1'b0;
            forming <= 1'b0;
            form_count <= '0;
            form_done <= 1'b0;
        end else begin
            form_done <= 1'b0;
            if (form_start) begin
                sum_bits <= '0;
                template_valid <= sum_bits != '0;
                forming <= sum_bits != '0;
                form_count <= '0;
                form_done <= sum_bits == '0;
            end else if (forming) begin
                form_count <= form_count + 5'd1;
                if (form_count == 5'd31) begin
                    forming <= 1'b0;
                    form_done <= 1'b1;
                end
            end else if (adding) begin
                sum_bits <= sum_bits | new_low | new_high;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (form_start) begin
            shift <= length > 5'd8 ? 5'(length - 5'd8) : 5'd0;
        end
    end

    // broadcast, one beat of four bins every second cycle
    assign scaled_low = 8'(sum_low[0] >> shift);
    assign scaled_high = 8'(sum_high[0] >> shift);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tpl_valid <= 1'b0;
        end else begin
            tpl_valid <= forming && form_count[0];
        end
    end

    // beats are formed only while the sums rotate
    always_ff @(posedge sum_clk) begin
        if (forming && !form_count[0]) begin
            first_half <= {scaled_high, scaled_low};
        end
        if (forming && form_count[0]) begin
            tpl_index <= form_count[4:1];
            tpl_data <= {scaled_high, scaled_low, first_half};
        end
    end

endmodule
