`timescale 1ns/1ps

module dtof_scan_tb;

    parameter int CHAINS = 2;
    parameter int FLOPS = 1;
    localparam real PERIOD = 50.0;
    localparam int PATTERN = 64;

    logic              clk = 1'b0;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // functional inputs are left open, because shift takes every flop from its scan input
    `DESIGN dut (
        .clk     (clk),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = !clk;

    // one pattern per chain from a 32-bit lfsr, led by a 1 so its arrival is seen
    logic [PATTERN-1:0] pattern [CHAINS];
    logic [31:0]        lfsr = 32'hace1_2468;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            for (int i = 0; i < PATTERN; i++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[c][i] = i == 0 ? 1'b1 : lfsr[0];
            end
        end
    end

    int length [CHAINS];
    int mismatches [CHAINS];

    initial begin
        int failures;
        int total;
        bit done;

        scan_en = 1'b1;
        scan_in = '0;
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = 0;
            mismatches[c] = 0;
        end

        // fill every chain with zeros
        @(negedge clk);
        repeat (FLOPS) @(negedge clk);
        for (int c = 0; c < CHAINS; c++) begin
            if (scan_out[c] !== 1'b0) begin
                $display("chain %0d: scan_out is %b after %0d shifts of zeros", c, scan_out[c], FLOPS);
                mismatches[c]++;
            end
        end

        // bit j of a chain of n flops leaves after shift j + n
        done = 1'b0;
        for (int shift = 1; shift <= FLOPS + PATTERN && !done; shift++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = shift <= PATTERN ? pattern[c][shift - 1] : 1'b0;
            end
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] == 0 && scan_out[c] === 1'b1) begin
                    length[c] = shift;
                end
                if (length[c] != 0 && shift - length[c] < PATTERN && scan_out[c] !== pattern[c][shift - length[c]]) begin
                    mismatches[c]++;
                end
            end
            done = 1'b1;
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] == 0 || shift - length[c] < PATTERN - 1) begin
                    done = 1'b0;
                end
            end
        end

        failures = 0;
        total = 0;
        $display("chain  length  mismatches");
        for (int c = 0; c < CHAINS; c++) begin
            $display("%5d  %6d  %10d", c, length[c], mismatches[c]);
            if (length[c] == 0 || length[c] > FLOPS || mismatches[c] != 0) begin
                failures++;
            end
            total += length[c];
        end
        $display("%0d flops on %0d chains, %0d flops in the netlist", total, CHAINS, FLOPS);
        if (failures != 0) begin
            $display("SCAN FAIL: %0d of %0d chains broken, corrupted or longer than %0d flops", failures, CHAINS, FLOPS);
            $fatal(1);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
