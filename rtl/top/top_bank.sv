module top_bank (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            grant_valid,
    input  logic            grant_read,
    input  logic [1:0]      grant_lane,
    input  logic [4:0]      grant_pixel,
    input  logic [5:2]      grant_bin,
    input  logic [4:0]      grant_weight,

    input  logic            readout_read,
    input  logic [7:0]      readout_address,
    input  logic            clear_write,
    input  logic [7:0]      clear_address,
    input  logic            table_clear,

    output logic            sram_write_en,
    output logic [3:0]      sram_write_mask,
    output logic [7:0]      sram_write_addr,
    output logic [31:0]     sram_write_data,
    output logic            sram_read_en,
    output logic [7:0]      sram_read_addr,
    input  logic [31:0]     sram_read_data,

    output logic [31:0]     read_data,
    output logic            response_read,
    output logic [1:0]      response_lane,
    output logic            response_half,
    output logic [31:0][4:0] exponent_table,
    output logic            busy
);

    // edge 2 operation
    logic       fetch;
    logic       s2_update;
    logic       s2_read;
    logic [1:0] s2_lane;
    logic [4:0] s2_pixel;
    logic [2:0] s2_word;
    logic       s2_half;
    logic [4:0] s2_weight;

    // edge 3 read data and hits
    logic [31:0] data;
    logic        s3_update;
    logic        s3_read;
    logic [1:0]  s3_lane;
    logic [4:0]  s3_pixel;
    logic [2:0]  s3_word;
    logic        s3_half;
    logic [4:0]  s3_weight;
    logic        s3_hit_newest;
    logic        s3_hit_older;

    // edge 4 last two sums
    logic        newest_valid;
    logic [4:0]  newest_pixel;
    logic [2:0]  newest_word;
    logic        newest_half;
    logic [15:0] newest_sum;
    logic [15:0] older_sum;

    logic [15:0] base;
    logic [16:0] total;
    logic [15:0] sum;
    logic [4:0]  sum_length;
    logic        table_enable;
    logic        table_clk;

    // port 1
    assign sram_read_en = grant_valid || readout_read;
    assign sram_read_addr = grant_valid ? {grant_pixel, grant_bin[5:3]} : readout_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch <= 1'b0;
            s2_update <= 1'b0;
            s2_read <= 1'b0;
        end else begin
            fetch <= sram_read_en;
            s2_update <= grant_valid && !grant_read;
            s2_read <= grant_valid && grant_read;
        end
    end

    always_ff @(posedge clk) begin
        s2_lane <= grant_lane;
        s2_pixel <= grant_pixel;
        s2_word <= grant_bin[5:3];
        s2_half <= grant_bin[2];
        s2_weight <= grant_weight;
    end

    // read data registered at the pins
    always_ff @(posedge clk) begin
        if (fetch) begin
            data <= sram_read_data;
        end
    end

    // a write lands at the falling edge after it is registered, so a read
    // registered at that edge or earlier misses it. The two newest writes
    // are compared with the read address here and forwarded in the add stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_update <= 1'b0;
            s3_read <= 1'b0;
            s3_hit_newest <= 1'b0;
            s3_hit_older <= 1'b0;
        end else begin
            s3_update <= s2_update;
            s3_read <= s2_read;
            s3_hit_newest <= s2_update && s3_update && {s2_pixel, s2_word, s2_half} == {s3_pixel, s3_word, s3_half};
            s3_hit_older <= s2_update && newest_valid && {s2_pixel, s2_word, s2_half} == {newest_pixel, newest_word, newest_half};
        end
    end

    always_ff @(posedge clk) begin
        s3_lane <= s2_lane;
        s3_pixel <= s2_pixel;
        s3_word <= s2_word;
        s3_half <= s2_half;
        s3_weight <= s2_weight;
    end

    // add, saturate, forward
    always_comb begin
        if (s3_hit_newest) begin
            base = newest_sum;
        end else if (s3_hit_older) begin
            base = older_sum;
        end else if (s3_half) begin
            base = data[31:16];
        end else begin
            base = data[15:0];
        end
        total = {1'b0, base} + {12'd0, s3_weight};
        sum = total[16] ? 16'hffff : total[15:0];
    end

    // port 0
    always_comb begin
        if (s3_update) begin
            sram_write_en = 1'b1;
            sram_write_addr = {s3_pixel, s3_word};
            sram_write_mask = s3_half ? 4'b1100 : 4'b0011;
            sram_write_data = {sum, sum};
        end else begin
            sram_write_en = clear_write;
            sram_write_addr = clear_address;
            sram_write_mask = 4'b1111;
            sram_write_data = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
        end else begin
            newest_valid <= s3_update;
        end
    end

    always_ff @(posedge clk) begin
        newest_pixel <= s3_pixel;
        newest_word <= s3_word;
        newest_half <= s3_half;
        newest_sum <= sum;
        older_sum <= newest_sum;
    end

    // peak exponent table
    always_comb begin
        sum_length = '0;
        for (int i = 0; i < 16; i++) begin
            if (newest_sum[i]) begin
                sum_length = 5'(i + 1);
            end
        end
    end

    // table clock gate, open in reset, at a clear and after every write
    assign table_enable = !rst_n || table_clear || newest_valid;

    dtof_clock_gate u_table_gate (
        .clk      (clk),
        .enable   (table_enable),
        .scan_en  (scan_en),
        .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (!rst_n || table_clear) begin
            exponent_table <= '0;
        end else if (newest_valid && sum_length > exponent_table[newest_pixel]) begin
            exponent_table[newest_pixel] <= sum_length;
        end
    end

    assign read_data = data;
    assign response_read = s3_read;
    assign response_lane = s3_lane;
    assign response_half = s3_half;
    assign busy = s2_update || s2_read || s3_update || s3_read || newest_valid;

endmodule
