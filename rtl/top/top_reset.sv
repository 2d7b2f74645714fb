module top_reset (
    input  logic       clk,
    input  logic       rst_n,
    output logic       rst_sync_n,
    output logic [3:0] lane_rst_n,
    output logic       top_rst_n
);

    logic top_rst_early_n;

    dtof_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n)
    );

    // one plain copy per lane; synthesis must keep them apart, because each
    // is placed beside its own lane
    for (genvar n = 0; n < 4; n++) begin : g_lane
        logic copy_n;

        always_ff @(posedge clk) begin
            copy_n <= rst_sync_n;
        end

        assign lane_rst_n[n] = copy_n;
    end

    // the lanes register their copy once more, so the top takes two stages
    // and every part leaves reset at the same edge
    always_ff @(posedge clk) begin
        top_rst_early_n <= rst_sync_n;
        top_rst_n <= top_rst_early_n;
    end

endmodule
