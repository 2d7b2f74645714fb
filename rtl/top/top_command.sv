module top_command (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [15:0] cmd_data,

    input  logic [3:0]  sts_idle,
    input  logic [3:0]  sts_drop,
    input  logic [3:0]  stream_closed,
    input  logic [3:0]  stream_drained,
    input  logic        crossbar_empty,
    input  logic [3:0]  bank_busy,
    input  logic        writeback_empty,
    input  logic        load_done,
    input  logic        form_done,
    input  logic        template_valid,
    input  logic        readout_done,

    output logic        clear_active,
    output logic        accumulate_active,
    output logic        calibrate_active,
    output logic [8:0]  clear_count,
    output logic        accept,
    output logic        row_start,
    output logic        load_start,
    output logic        form_start,
    output logic [4:0]  row,
    output logic        calibration_frame,
    output logic        ctl_calibrate,
    output logic        readout_start,
    output logic [31:0] readout_header,
    output logic        dump_start,

    output logic        command_write,
    output logic [8:0]  command_address,
    output logic [3:0]  command_mask,
    output logic [31:0] command_data
);

    typedef enum logic [2:0] {
        PHASE_CLEAR,
        PHASE_IDLE,
        PHASE_LOAD,
        PHASE_ACCUMULATE,
        PHASE_DRAIN,
        PHASE_CALIBRATE,
        PHASE_READOUT,
        PHASE_DUMP
    } phase_t;

    localparam logic [3:0] OPCODE_ROW_START = 4'h1;
    localparam logic [3:0] OPCODE_REG_WRITE = 4'h2;
    localparam logic [3:0] OPCODE_SKEW_DUMP = 4'h3;
    localparam logic [7:0] ADDRESS_SKEW_ZONE = 8'h01;
    localparam logic [7:0] ADDRESS_SKEW_DATA = 8'h02;
    localparam logic [15:0] LAST_ZONE = 16'd767;

    phase_t      phase;
    logic        ready;
    logic        data_expected;
    logic [7:0]  register_address;
    logic [15:0] skew_zone;
    logic        first_row;
    logic        calibration_ran;
    logic        load_finished;
    logic        form_finished;
    logic [2:0]  settle;
    logic [3:0]  idle;
    logic [3:0]  drop;
    logic [15:0] drop_count;

    logic        command;
    logic [3:0]  opcode;
    logic        quiet;
    logic [2:0]  drop_events;
    logic [16:0] drop_total;
    logic        command_clk;

    assign cmd_ready = ready && rst_sync_n;
    assign command = cmd_valid && cmd_ready;
    assign opcode = cmd_data[15:12];
    assign quiet = &idle && crossbar_empty && !(|bank_busy) && writeback_empty;
    assign clear_active = phase == PHASE_CLEAR;
    assign accumulate_active = (phase == PHASE_ACCUMULATE) || (phase == PHASE_DRAIN);
    assign calibrate_active = phase == PHASE_CALIBRATE;

    // row controller
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_CLEAR;
            ready <= 1'b0;
            clear_count <= '0;
            data_expected <= 1'b0;
            accept <= 1'b0;
            row_start <= 1'b0;
            load_start <= 1'b0;
            form_start <= 1'b0;
            ctl_calibrate <= 1'b0;
            readout_start <= 1'b0;
            dump_start <= 1'b0;
            calibration_ran <= 1'b0;
            load_finished <= 1'b0;
            form_finished <= 1'b0;
            settle <= '0;
        end else begin
            row_start <= 1'b0;
            load_start <= 1'b0;
            form_start <= 1'b0;
            ctl_calibrate <= 1'b0;
            readout_start <= 1'b0;
            dump_start <= 1'b0;
            if (load_done) begin
                load_finished <= 1'b1;
            end
            if (form_done) begin
                form_finished <= 1'b1;
            end

            case (phase)
                PHASE_CLEAR: begin
                    clear_count <= clear_count + 9'd1;
                    if (clear_count == 9'd511) begin
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end
                end

                PHASE_IDLE: begin
                    if (command && data_expected) begin
                        data_expected <= 1'b0;
                    end else if (command && opcode == OPCODE_ROW_START && cmd_data[4:0] <= 5'd23) begin
                        phase <= PHASE_LOAD;
                        ready <= 1'b0;
                        row_start <= 1'b1;
                        load_start <= 1'b1;
                        form_start <= cmd_data[5] && cmd_data[6];
                        calibration_ran <= 1'b0;
                        load_finished <= 1'b0;
                        form_finished <= !(cmd_data[5] && cmd_data[6]);
                    end else if (command && opcode == OPCODE_REG_WRITE) begin
                        data_expected <= 1'b1;
                    end else if (command && opcode == OPCODE_SKEW_DUMP) begin
                        phase <= PHASE_DUMP;
                        ready <= 1'b0;
                        dump_start <= 1'b1;
                    end
                end

                PHASE_LOAD: begin
                    if (load_finished && form_finished) begin
                        phase <= PHASE_ACCUMULATE;
                        accept <= 1'b1;
                    end
                end

                PHASE_ACCUMULATE: begin
                    if (&stream_closed) begin
                        phase <= PHASE_DRAIN;
                        accept <= 1'b0;
                        settle <= '0;
                    end
                end

                // every event credit back, four cycles, then every lane idle
                PHASE_DRAIN: begin
                    if (!(&stream_drained)) begin
                        settle <= '0;
                    end else if (settle != 3'd4) begin
                        settle <= settle + 3'd1;
                    end else if (quiet && calibration_frame && template_valid) begin
                        phase <= PHASE_CALIBRATE;
                        ctl_calibrate <= 1'b1;
                        calibration_ran <= 1'b1;
                        settle <= '0;
                    end else if (quiet) begin
                        phase <= PHASE_READOUT;
                        readout_start <= 1'b1;
                    end
                end

                PHASE_CALIBRATE: begin
                    if (settle != 3'd4) begin
                        settle <= settle + 3'd1;
                    end else if (quiet) begin
                        phase <= PHASE_READOUT;
                        readout_start <= 1'b1;
                    end
                end

                PHASE_READOUT, PHASE_DUMP: begin
                    if (readout_done) begin
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end
                end
            endcase
        end
    end

    // command register gate, open while commands are taken
    dtof_clock_gate u_command_gate (
        .clk      (clk),
        .enable   (ready),
        .scan_en  (scan_en),
        .gated_clk(command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (command && opcode == OPCODE_REG_WRITE && !data_expected) begin
            register_address <= cmd_data[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row <= '0;
            first_row <= 1'b0;
            calibration_frame <= 1'b0;
        end else if (phase == PHASE_IDLE && command && opcode == OPCODE_ROW_START && !data_expected) begin
            row <= cmd_data[4:0];
            first_row <= cmd_data[5];
            calibration_frame <= cmd_data[6];
        end
    end

    // registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skew_zone <= '0;
            command_write <= 1'b0;
        end else begin
            command_write <= 1'b0;
            if (command && data_expected && register_address == ADDRESS_SKEW_ZONE) begin
                skew_zone <= cmd_data;
            end
            if (command && data_expected && register_address == ADDRESS_SKEW_DATA) begin
                command_write <= (skew_zone <= LAST_ZONE);
                skew_zone <= skew_zone == LAST_ZONE ? 16'd0 : skew_zone + 16'd1;
            end
        end
    end

    always_ff @(posedge command_clk) begin
        if (command && data_expected) begin
            command_address <= skew_zone[9:1];
            command_mask <= skew_zone[0] ? 4'b1100 : 4'b0011;
            command_data <= {cmd_data, cmd_data};
        end
    end

    // lane status and the drop count of the row
    always_comb begin
        drop_events = '0;
        for (int n = 0; n < 4; n++) begin
            drop_events = drop_events + {2'd0, drop[n]};
        end
        drop_total = {1'b0, drop_count} + {14'd0, drop_events};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= '0;
            drop <= '0;
            drop_count <= '0;
        end else begin
            idle <= sts_idle;
            drop <= sts_drop;
            if (row_start) begin
                drop_count <= '0;
            end else if (drop_total[16]) begin
                drop_count <= 16'hffff;
            end else begin
                drop_count <= drop_total[15:0];
            end
        end
    end

    assign readout_header = {drop_count, 4'h1, 4'h0, calibration_ran, calibration_frame, first_row, row};

endmodule
