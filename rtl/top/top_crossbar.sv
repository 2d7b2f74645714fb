module top_crossbar (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 accumulate_clk,
    input  logic                 calibrate_clk,

    input  logic [3:0]           upd0_valid,
    input  logic [3:0][4:0]      upd0_pixel,
    input  logic [3:0][5:0]      upd0_bin,
    input  logic [3:0][4:0]      upd0_weight,
    output logic [3:0]           upd0_credit,
    input  logic [3:0]           upd1_valid,
    input  logic [3:0][4:0]      upd1_pixel,
    input  logic [3:0][5:0]      upd1_bin,
    input  logic [3:0][4:0]      upd1_weight,
    output logic [3:0]           upd1_credit,
    input  logic [3:0]           rd_valid,
    input  logic [3:0][4:0]      rd_pixel,
    input  logic [3:0][5:0]      rd_bin,
    output logic [3:0]           rd_credit,

    output logic [3:0]           grant_valid,
    output logic [3:0]           grant_read,
    output logic [3:0][1:0]      grant_lane,
    output logic [3:0][4:0]      grant_pixel,
    output logic [3:0][5:2]      grant_bin,
    output logic [3:0][4:0]      grant_weight,

    input  logic [3:0][31:0][4:0] exponent_table,
    input  logic [3:0]           response_read,
    input  logic [3:0][1:0]      response_lane,
    input  logic [3:0]           response_half,
    input  logic [3:0][31:0]     bank_data,

    output logic [3:0]           rsp_valid,
    output logic [3:0][15:0]     rsp_data,
    output logic [3:0][4:0]      rsp_exponent,
    output logic                 empty
);

    // an update entry drops bin bit 0, which the requester already implies
    logic [3:0]  upd0_head_valid;
    logic [14:0] upd0_head [4];
    logic [3:0]  upd0_pop;
    logic [3:0]  upd1_head_valid;
    logic [14:0] upd1_head [4];
    logic [3:0]  upd1_pop;
    logic [3:0]  rd_head_valid;
    logic [10:0] rd_head [4];
    logic [3:0]  rd_pop;

    logic [3:0]  update_request [4];
    logic [3:0]  read_request [4];
    logic [3:0]  found;
    logic [1:0]  winner [4];
    logic [3:0]  update_won [4];
    logic [3:0]  read_won [4];

    // input buffers
    for (genvar n = 0; n < 4; n++) begin : g_lane
        top_credit_buffer #(.WIDTH(15)) u_upd0_buffer (
            .clk       (accumulate_clk),
            .rst_n     (rst_n),
            .push      (upd0_valid[n]),
            .push_data ({upd0_pixel[n], upd0_bin[n][5:1], upd0_weight[n]}),
            .pop       (upd0_pop[n]),
            .head_valid(upd0_head_valid[n]),
            .head_data (upd0_head[n]),
            .credit    (upd0_credit[n])
        );

        top_credit_buffer #(.WIDTH(15)) u_upd1_buffer (
            .clk       (accumulate_clk),
            .rst_n     (rst_n),
            .push      (upd1_valid[n]),
            .push_data ({upd1_pixel[n], upd1_bin[n][5:1], upd1_weight[n]}),
            .pop       (upd1_pop[n]),
            .head_valid(upd1_head_valid[n]),
            .head_data (upd1_head[n]),
            .credit    (upd1_credit[n])
        );

        top_credit_buffer #(.WIDTH(11)) u_rd_buffer (
            .clk       (calibrate_clk),
            .rst_n     (rst_n),
            .push      (rd_valid[n]),
            .push_data ({rd_pixel[n], rd_bin[n]}),
            .pop       (rd_pop[n]),
            .head_valid(rd_head_valid[n]),
            .head_data (rd_head[n]),
            .credit    (rd_credit[n])
        );

        assign upd0_pop[n] = update_won[0][n] || update_won[2][n];
        assign upd1_pop[n] = update_won[1][n] || update_won[3][n];
        assign rd_pop[n] = read_won[0][n] || read_won[1][n] || read_won[2][n] || read_won[3][n];
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [3:0]      request;
        logic [3:0]      grant;
        logic [3:0]      lane_read;
        logic [4:0]      lane_pixel [4];
        logic [5:2]      lane_bin [4];
        logic [4:0]      lane_weight [4];

        // head bin bit 1 picks the bank within a parity
        for (genvar n = 0; n < 4; n++) begin : g_request
            logic [14:0] update_head;

            assign update_head = b % 2 == 0 ? upd0_head[n] : upd1_head[n];
            if (b % 2 == 0) begin : g_even
                assign update_request[b][n] = upd0_head_valid[n] && update_head[5] == b[1];
            end else begin : g_odd
                assign update_request[b][n] = upd1_head_valid[n] && update_head[5] == b[1];
            end
            assign read_request[b][n] = rd_head_valid[n] && rd_head[n][1:0] == b[1:0];

            // an update wins over a read of the same lane
            assign lane_read[n] = !update_request[b][n];
            assign lane_pixel[n] = lane_read[n] ? rd_head[n][10:6] : update_head[14:10];
            assign lane_bin[n] = lane_read[n] ? rd_head[n][5:2] : update_head[9:6];
            assign lane_weight[n] = lane_read[n] ? 5'd0 : update_head[4:0];
        end

        assign request = update_request[b] | read_request[b];

        top_round_robin u_arbiter (
            .clk    (clk),
            .rst_n  (rst_n),
            .request(request),
            .advance(1'b1),
            .found  (found[b]),
            .grant  (grant),
            .winner (winner[b])
        );

        // the grant is one-hot, so the granted lane's fields are an and-or
        // of the four, and are zero while no lane is granted
        always_comb begin
            grant_pixel[b] = '0;
            grant_bin[b] = '0;
            grant_weight[b] = '0;
            for (int n = 0; n < 4; n++) begin
                grant_pixel[b] |= grant[n] ? lane_pixel[n] : 5'd0;
                grant_bin[b] |= grant[n] ? lane_bin[n] : 4'd0;
                grant_weight[b] |= grant[n] ? lane_weight[n] : 5'd0;
            end
        end

        assign grant_valid[b] = found[b];
        assign grant_lane[b] = winner[b];
        assign update_won[b] = grant & update_request[b];
        assign read_won[b] = grant & ~update_request[b];
        assign grant_read[b] = update_won[b] == 4'd0;
    end

    // responses, one per lane and cycle at most
    // the exponent of the read head is looked up at edge 2 and reduced over
    // the four banks at edge 3, because both steps in one cycle are too slow
    for (genvar n = 0; n < 4; n++) begin : g_response
        logic [3:0] hit;
        logic [4:0] head_entry [4];
        logic [4:0] granted_entry [4];
        logic [4:0] largest;
        logic [4:0] exponent;

        for (genvar t = 0; t < 4; t++) begin : g_table
            assign head_entry[t] = exponent_table[t][rd_head[n][10:6]];

            always_ff @(posedge calibrate_clk) begin
                if (rd_pop[n]) begin
                    granted_entry[t] <= head_entry[t];
                end
            end
        end

        always_comb begin
            largest = granted_entry[0];
            for (int t = 1; t < 4; t++) begin
                if (granted_entry[t] > largest) begin
                    largest = granted_entry[t];
                end
            end
        end

        always_ff @(posedge calibrate_clk) begin
            exponent <= largest;
        end

        for (genvar b = 0; b < 4; b++) begin : g_hit
            assign hit[b] = response_read[b] && response_lane[b] == n[1:0];
        end

        always_ff @(posedge calibrate_clk) begin
            if (!rst_n) begin
                rsp_valid[n] <= 1'b0;
            end else begin
                rsp_valid[n] <= |hit;
            end
        end

        always_ff @(posedge calibrate_clk) begin
            if (hit[0]) begin
                rsp_data[n] <= response_half[0] ? bank_data[0][31:16] : bank_data[0][15:0];
                rsp_exponent[n] <= exponent;
            end else if (hit[1]) begin
                rsp_data[n] <= response_half[1] ? bank_data[1][31:16] : bank_data[1][15:0];
                rsp_exponent[n] <= exponent;
            end else if (hit[2]) begin
                rsp_data[n] <= response_half[2] ? bank_data[2][31:16] : bank_data[2][15:0];
                rsp_exponent[n] <= exponent;
            end else if (hit[3]) begin
                rsp_data[n] <= response_half[3] ? bank_data[3][31:16] : bank_data[3][15:0];
                rsp_exponent[n] <= exponent;
            end
        end
    end

    assign empty = !(|upd0_head_valid) && !(|upd1_head_valid) && !(|rd_head_valid);

endmodule
