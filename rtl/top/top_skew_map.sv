module top_skew_map (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            calibrate_clk,

    input  logic            clear_active,
    input  logic [8:0]      clear_count,
    input  logic            load_start,
    input  logic [4:0]      row,
    output logic            load_done,
    input  logic            command_write,
    input  logic [8:0]      command_address,
    input  logic [3:0]      command_mask,
    input  logic [31:0]     command_data,
    input  logic            dump_read,
    input  logic [8:0]      dump_address,

    input  logic [3:0]       skew_wb_valid,
    input  logic [3:0][1:0]  skew_wb_word,
    input  logic [3:0][31:0] skew_wb_data,
    output logic [3:0]       skew_wb_credit,
    output logic [3:0]       skew_ld_valid,
    output logic [1:0]       skew_ld_word,
    output logic [31:0]      read_data,
    output logic             writeback_empty,

    output logic            sram_write_en,
    output logic [3:0]      sram_write_mask,
    output logic [8:0]      sram_write_addr,
    output logic [31:0]     sram_write_data,
    output logic            sram_read_en,
    output logic [8:0]      sram_read_addr,
    input  logic [31:0]     sram_read_data
);

    logic            loading;
    logic [3:0]      load_index;
    logic            load_issued;
    logic [3:0]      load_issued_index;
    logic            fetch;
    logic [31:0]     data;

    logic [3:0]       wb_head_valid;
    logic [33:0]      wb_head [4];
    logic [3:0]       wb_pop;
    logic             found;
    logic [1:0]       winner;
    logic             writeback_turn;

    // row load, 16 words of the row
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            load_index <= '0;
            load_issued <= 1'b0;
            skew_ld_valid <= '0;
            load_done <= 1'b0;
            fetch <= 1'b0;
        end else begin
            if (load_start) begin
                loading <= 1'b1;
                load_index <= '0;
            end else if (loading) begin
                loading <= load_index != 4'd15;
                load_index <= load_index + 4'd1;
            end
            load_issued <= loading;
            for (int n = 0; n < 4; n++) begin
                skew_ld_valid[n] <= load_issued && load_issued_index[3:2] == 2'(n);
            end
            load_done <= load_issued && load_issued_index == 4'd15;
            fetch <= sram_read_en;
        end
    end

    always_ff @(posedge clk) begin
        load_issued_index <= load_index;
        skew_ld_word <= load_issued_index[1:0];
    end

    assign sram_read_en = loading || dump_read;
    assign sram_read_addr = loading ? {row, load_index} : dump_address;

    // read data registered at the pins, also driving skew_ld_data
    always_ff @(posedge clk) begin
        if (fetch) begin
            data <= sram_read_data;
        end
    end

    assign read_data = data;

    // write-back buffers, which lanes fill only in the calibration phase
    for (genvar n = 0; n < 4; n++) begin : g_lane
        top_credit_buffer #(.WIDTH(34)) u_wb_buffer (
            .clk       (calibrate_clk),
            .rst_n     (rst_n),
            .push      (skew_wb_valid[n]),
            .push_data ({skew_wb_word[n], skew_wb_data[n]}),
            .pop       (wb_pop[n]),
            .head_valid(wb_head_valid[n]),
            .head_data (wb_head[n]),
            .credit    (skew_wb_credit[n])
        );
    end

    assign writeback_turn = !clear_active && !command_write;

    top_round_robin u_arbiter (
        .clk    (calibrate_clk),
        .rst_n  (rst_n),
        .request(wb_head_valid),
        .advance(writeback_turn),
        .found  (found),
        .grant  (),
        .winner (winner)
    );

    always_comb begin
        wb_pop = '0;
        wb_pop[winner] = found && writeback_turn;
    end

    assign writeback_empty = !(|wb_head_valid);

    // port 0 writers in priority order
    always_comb begin
        if (clear_active) begin
            sram_write_en = 1'b1;
            sram_write_addr = clear_count;
            sram_write_mask = 4'b1111;
            sram_write_data = '0;
        end else if (command_write) begin
            sram_write_en = 1'b1;
            sram_write_addr = command_address;
            sram_write_mask = command_mask;
            sram_write_data = command_data;
        end else begin
            sram_write_en = found;
            sram_write_addr = {row, winner, wb_head[winner][33:32]};
            sram_write_mask = 4'b1111;
            sram_write_data = wb_head[winner][31:0];
        end
    end

endmodule
