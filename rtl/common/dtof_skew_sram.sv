module dtof_skew_sram (
    input  logic        clk,
    input  logic        write_en,
    input  logic [3:0]  write_mask,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] unused_dout0;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0  (clk),
        .csb0  (!write_en),
        .web0  (1'b0),
        .wmask0(write_mask),
        .addr0 (write_addr),
        .din0  (write_data),
        .dout0 (unused_dout0),
        .clk1  (clk),
        .csb1  (!read_en),
        .addr1 (read_addr),
        .dout1 (read_data)
    );

endmodule
