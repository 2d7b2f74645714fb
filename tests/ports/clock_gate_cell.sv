// behaviour of the kit's integrated clock gate for a two-state simulator: the
// latch is open while CLK is low, and GCLK is CLK and the latched enable
module sky130_fd_sc_hd__sdlclkp_4 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic open;

    always_latch begin
        if (!CLK) begin
            open = GATE || SCE;
        end
    end

    assign GCLK = CLK && open;

endmodule
