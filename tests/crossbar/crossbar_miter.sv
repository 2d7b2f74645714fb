// Miter of the top's crossbar against its reference: both see the same
// inputs from a reset, and must agree in every cycle on every output. The
// grant fields of a bank are compared only while that bank has a grant.
module crossbar_miter (
    input logic                  clk,
    input logic                  rst_n,
    input logic [3:0]            upd0_valid,
    input logic [3:0][4:0]       upd0_pixel,
    input logic [3:0][5:0]       upd0_bin,
    input logic [3:0][4:0]       upd0_weight,
    input logic [3:0]            upd1_valid,
    input logic [3:0][4:0]       upd1_pixel,
    input logic [3:0][5:0]       upd1_bin,
    input logic [3:0][4:0]       upd1_weight,
    input logic [3:0]            rd_valid,
    input logic [3:0][4:0]       rd_pixel,
    input logic [3:0][5:0]       rd_bin,
    input logic [3:0][31:0][4:0] exponent_table,
    input logic [3:0]            response_read,
    input logic [3:0][1:0]       response_lane,
    input logic [3:0]            response_half,
    input logic [3:0][31:0]      bank_data
);

    typedef struct packed {
        logic [3:0]       upd0_credit;
        logic [3:0]       upd1_credit;
        logic [3:0]       rd_credit;
        logic [3:0]       grant_valid;
        logic [3:0]       grant_read;
        logic [3:0][1:0]  grant_lane;
        logic [3:0][4:0]  grant_pixel;
        logic [3:0][5:2]  grant_bin;
        logic [3:0][4:0]  grant_weight;
        logic [3:0]       rsp_valid;
        logic [3:0][15:0] rsp_data;
        logic [3:0][4:0]  rsp_exponent;
        logic             empty;
    } outputs_t;

    outputs_t reference, design;
    logic     started = 1'b0;

    crossbar_reference u_reference (
        .clk, .rst_n,
        .upd0_valid, .upd0_pixel, .upd0_bin, .upd0_weight, .upd0_credit(reference.upd0_credit),
        .upd1_valid, .upd1_pixel, .upd1_bin, .upd1_weight, .upd1_credit(reference.upd1_credit),
        .rd_valid, .rd_pixel, .rd_bin, .rd_credit(reference.rd_credit),
        .grant_valid(reference.grant_valid), .grant_read(reference.grant_read),
        .grant_lane(reference.grant_lane), .grant_pixel(reference.grant_pixel),
        .grant_bin(reference.grant_bin), .grant_weight(reference.grant_weight),
        .exponent_table, .response_read, .response_lane, .response_half, .bank_data,
        .rsp_valid(reference.rsp_valid), .rsp_data(reference.rsp_data),
        .rsp_exponent(reference.rsp_exponent), .empty(reference.empty)
    );

    top_crossbar u_design (
        .clk, .rst_n,
        .accumulate_clk(clk), .calibrate_clk(clk),
        .upd0_valid, .upd0_pixel, .upd0_bin, .upd0_weight, .upd0_credit(design.upd0_credit),
        .upd1_valid, .upd1_pixel, .upd1_bin, .upd1_weight, .upd1_credit(design.upd1_credit),
        .rd_valid, .rd_pixel, .rd_bin, .rd_credit(design.rd_credit),
        .grant_valid(design.grant_valid), .grant_read(design.grant_read),
        .grant_lane(design.grant_lane), .grant_pixel(design.grant_pixel),
        .grant_bin(design.grant_bin), .grant_weight(design.grant_weight),
        .exponent_table, .response_read, .response_lane, .response_half, .bank_data,
        .rsp_valid(design.rsp_valid), .rsp_data(design.rsp_data),
        .rsp_exponent(design.rsp_exponent), .empty(design.empty)
    );

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    always_ff @(posedge clk) begin
        if (started) begin
            assert (reference.upd0_credit == design.upd0_credit);
            assert (reference.upd1_credit == design.upd1_credit);
            assert (reference.rd_credit == design.rd_credit);
            assert (reference.grant_valid == design.grant_valid);
            assert (reference.grant_read == design.grant_read);
            assert (reference.grant_lane == design.grant_lane);
            assert (reference.rsp_valid == design.rsp_valid);
            assert (reference.rsp_data == design.rsp_data);
            assert (reference.rsp_exponent == design.rsp_exponent);
            assert (reference.empty == design.empty);
            for (int b = 0; b < 4; b++) begin
                if (reference.grant_valid[b]) begin
                    assert (reference.grant_pixel[b] == design.grant_pixel[b]);
                    assert (reference.grant_bin[b] == design.grant_bin[b]);
                    assert (reference.grant_weight[b] == design.grant_weight[b]);
                end
            end
        end
    end

endmodule
