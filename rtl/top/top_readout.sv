module top_readout (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            rst_sync_n,

    input  logic            readout_start,
    input  logic [31:0]     readout_header,
    input  logic            dump_start,
    output logic            done,

    input  logic            clear_active,
    input  logic [7:0]      clear_count,
    output logic [3:0]      bank_read,
    output logic [7:0]      bank_read_address,
    output logic [3:0]      bank_clear,
    output logic [7:0]      bank_clear_address,
    input  logic [3:0][31:0] bank_data,
    output logic            skew_read,
    output logic [8:0]      skew_read_address,
    input  logic [31:0]     skew_data,

    output logic            word_moved,
    output logic [31:0]     word,

    output logic            hist_valid,
    input  logic            hist_ready,
    output logic [31:0]     hist_data,
    output logic            hist_last
);

    // word i of a read-out uses bank pair i[0] at address i[9:2], half i[1]
    logic        reading;
    logic        dumping;
    logic        header_pending;
    logic [15:0] header_count;
    logic [1:0]  header_kind;
    logic [7:0]  header_row;
    logic [31:0] header;
    logic [9:0]  issue_index;
    logic        issue_finished;
    logic [9:0]  move_index;
    logic [1:0]  pair_busy;
    logic [1:0]  pair_issued;
    logic [1:0]  pair_loaded;
    logic        clear_pending;
    logic        clear_pair;
    logic [7:0]  clear_address;

    logic        active;
    logic        issue_pair;
    logic        move_pair;
    logic        issue;
    logic        move;
    logic        move_last;
    logic        push;
    logic [31:0] push_data;
    logic        push_last;
    logic [9:0]  final_index;
    logic [31:0] even_bank;
    logic [31:0] odd_bank;

    // hist_data is the head register, with a spare behind it
    logic [1:0]  stored;
    logic        spare_last;
    logic [31:0] spare;
    logic        head_full;
    logic        pop;

    assign active = reading || dumping;
    assign final_index = dumping ? 10'd383 : 10'd1023;
    assign issue_pair = reading && issue_index[0];
    assign move_pair = reading && move_index[0];

    assign move = active && !header_pending && pair_loaded[move_pair] && stored != 2'd2;
    assign move_last = move_index == final_index;
    assign issue = active && !issue_finished && (!pair_busy[issue_pair] || (move && move_pair == issue_pair));

    assign even_bank = move_index[0] ? bank_data[2] : bank_data[0];
    assign odd_bank = move_index[0] ? bank_data[3] : bank_data[1];

    always_comb begin
        if (dumping) begin
            word = skew_data;
        end else if (move_index[1]) begin
            word = {odd_bank[31:16], even_bank[31:16]};
        end else begin
            word = {odd_bank[15:0], even_bank[15:0]};
        end
    end

    assign word_moved = move && reading;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            dumping <= 1'b0;
            header_pending <= 1'b0;
            issue_index <= '0;
            issue_finished <= 1'b0;
            move_index <= '0;
            pair_busy <= '0;
            pair_issued <= '0;
            pair_loaded <= '0;
            clear_pending <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= pop && hist_last;
            if (readout_start || dump_start) begin
                reading <= readout_start;
                dumping <= dump_start;
                header_pending <= 1'b1;
                issue_index <= '0;
                issue_finished <= 1'b0;
                move_index <= '0;
            end else begin
                if (pop && hist_last) begin
                    reading <= 1'b0;
                    dumping <= 1'b0;
                end
                if (header_pending && stored != 2'd2) begin
                    header_pending <= 1'b0;
                end
                if (issue) begin
                    issue_index <= issue_index + 10'd1;
                    issue_finished <= issue_index == final_index;
                end
                if (move) begin
                    move_index <= move_index + 10'd1;
                end
            end
            for (int p = 0; p < 2; p++) begin
                pair_busy[p] <= (pair_busy[p] && !(move && move_pair == 1'(p))) || (issue && issue_pair == 1'(p));
                pair_issued[p] <= issue && issue_pair == 1'(p);
                pair_loaded[p] <= (pair_loaded[p] && !(move && move_pair == 1'(p))) || pair_issued[p];
            end
            clear_pending <= issue && reading && issue_index[1];
        end
    end

    always_ff @(posedge clk) begin
        if (readout_start) begin
            header_count <= readout_header[31:16];
            header_kind <= readout_header[13:12];
            header_row <= readout_header[7:0];
        end else if (dump_start) begin
            header_count <= 16'h0000;
            header_kind <= 2'b10;
            header_row <= 8'h00;
        end
        clear_pair <= issue_index[0];
        clear_address <= issue_index[9:2];
    end

    // bits 15:14 and 11:8 are 0 in both headers, so they are not stored
    assign header = {header_count, 2'b00, header_kind, 4'h0, header_row};

    // bank reads and the clear that follows the second read of a word
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_read[b] = issue && reading && issue_index[0] == b[1];
            if (clear_active) begin
                bank_clear[b] = 1'b1;
            end else begin
                bank_clear[b] = clear_pending && clear_pair == b[1];
            end
        end
    end

    assign bank_read_address = issue_index[9:2];
    assign bank_clear_address = clear_active ? clear_count : clear_address;
    assign skew_read = issue && dumping;
    assign skew_read_address = issue_index[8:0];

    // output stage
    assign push = (active && header_pending && stored != 2'd2) || move;
    assign push_data = header_pending ? header : word;
    assign push_last = !header_pending && move_last;
    assign head_full = stored != 2'd0;
    assign hist_valid = head_full && rst_sync_n;
    assign pop = hist_valid && hist_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stored <= '0;
        end else begin
            stored <= stored + {1'b0, push} - {1'b0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_last <= 1'b0;
        end else if (stored == 2'd0 || (stored == 2'd1 && pop)) begin
            hist_last <= push && push_last;
        end else if (stored == 2'd2 && pop) begin
            hist_last <= spare_last;
        end
    end

    always_ff @(posedge clk) begin
        if (push && (stored == 2'd0 || (stored == 2'd1 && pop))) begin
            hist_data <= push_data;
        end else if (stored == 2'd2 && pop) begin
            hist_data <= spare;
        end
        if (push && stored == 2'd1 && !pop) begin
            spare <= push_data;
            spare_last <= push_last;
        end
    end

endmodule
