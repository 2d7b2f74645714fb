module dtof_top (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ev0_valid,
    output logic        ev0_ready,
    input  logic [15:0] ev0_data,
    input  logic        ev1_valid,
    output logic        ev1_ready,
    input  logic [15:0] ev1_data,
    input  logic        ev2_valid,
    output logic        ev2_ready,
    input  logic [15:0] ev2_data,
    input  logic        ev3_valid,
    output logic        ev3_ready,
    input  logic [15:0] ev3_data,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [15:0] cmd_data,

    output logic        hist_valid,
    input  logic        hist_ready,
    output logic [31:0] hist_data,
    output logic        hist_last,

    input  logic        scan_en,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    // reset
    logic       rst_sync_n;
    logic [3:0] lane_rst_n;
    logic       top_rst_n;

    // events
    logic [3:0]       ev_valid;
    logic [3:0]       ev_ready;
    logic [3:0][15:0] ev_data;
    logic [3:0]       ev_lane_valid;
    logic [3:0][15:0] ev_lane_data;
    logic [3:0]       ev_credit;
    logic [3:0]       stream_closed;
    logic [3:0]       stream_drained;

    // lane requests and responses
    logic [3:0]       upd0_valid;
    logic [3:0][4:0]  upd0_pixel;
    logic [3:0][5:0]  upd0_bin;
    logic [3:0][4:0]  upd0_weight;
    logic [3:0]       upd0_credit;
    logic [3:0]       upd1_valid;
    logic [3:0][4:0]  upd1_pixel;
    logic [3:0][5:0]  upd1_bin;
    logic [3:0][4:0]  upd1_weight;
    logic [3:0]       upd1_credit;
    logic [3:0]       rd_valid;
    logic [3:0][4:0]  rd_pixel;
    logic [3:0][5:0]  rd_bin;
    logic [3:0]       rd_credit;
    logic [3:0]       rsp_valid;
    logic [3:0][15:0] rsp_data;
    logic [3:0][4:0]  rsp_exponent;
    logic [3:0]       skew_ld_valid;
    logic [1:0]       skew_ld_word;
    logic [31:0]      skew_ld_data;
    logic [3:0]       skew_wb_valid;
    logic [3:0][1:0]  skew_wb_word;
    logic [3:0][31:0] skew_wb_data;
    logic [3:0]       skew_wb_credit;
    logic             tpl_valid;
    logic [3:0]       tpl_index;
    logic [31:0]      tpl_data;
    logic             ctl_calibrate;
    logic [3:0]       sts_idle;
    logic [3:0]       sts_drop;

    // crossbar to bank pipelines
    logic [3:0]            grant_valid;
    logic [3:0]            grant_read;
    logic [3:0][1:0]       grant_lane;
    logic [3:0][4:0]       grant_pixel;
    logic [3:0][5:2]       grant_bin;
    logic [3:0][4:0]       grant_weight;
    logic [3:0][31:0][4:0] exponent_table;
    logic [3:0]            response_read;
    logic [3:0][1:0]       response_lane;
    logic [3:0]            response_half;
    logic [3:0][31:0]      bank_data;
    logic [3:0]            bank_busy;
    logic                  crossbar_empty;

    // bank SRAM pins
    logic [3:0]       bank_write_en;
    logic [3:0][3:0]  bank_write_mask;
    logic [3:0][7:0]  bank_write_addr;
    logic [3:0][31:0] bank_write_data;
    logic [3:0]       bank_read_en;
    logic [3:0][7:0]  bank_read_addr;
    logic [3:0][31:0] bank_sram_data;

    // read-out, clear and template
    logic [3:0]  readout_read;
    logic [7:0]  readout_address;
    logic [3:0]  clear_write;
    logic [7:0]  clear_address;
    logic        skew_read;
    logic [8:0]  skew_read_address;
    logic        word_moved;
    logic [31:0] word;
    logic        form_done;
    logic        template_valid;
    logic        readout_done;

    // skew map
    logic        skew_write_en;
    logic [3:0]  skew_write_mask;
    logic [8:0]  skew_write_addr;
    logic [31:0] skew_write_data;
    logic        skew_read_en;
    logic [8:0]  skew_read_addr;
    logic [31:0] skew_sram_data;
    logic        load_done;
    logic        writeback_empty;

    // row control
    logic        clear_active;
    logic        accumulate_active;
    logic        calibrate_active;
    logic [8:0]  clear_count;
    logic        accept;
    logic        row_start;
    logic        load_start;
    logic        form_start;
    logic [4:0]  row;
    logic        calibration_frame;
    logic        readout_start;
    logic [31:0] readout_header;
    logic        dump_start;
    logic        command_write;
    logic [8:0]  command_address;
    logic [3:0]  command_mask;
    logic [31:0] command_data;

    // phase clocks
    logic        accumulate_enable;
    logic        accumulate_clk;
    logic        calibrate_enable;
    logic        calibrate_clk;

    top_reset u_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n),
        .lane_rst_n(lane_rst_n),
        .top_rst_n (top_rst_n)
    );

    // event slices
    assign ev_valid = {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
    assign ev_data = {ev3_data, ev2_data, ev1_data, ev0_data};
    assign ev0_ready = ev_ready[0];
    assign ev1_ready = ev_ready[1];
    assign ev2_ready = ev_ready[2];
    assign ev3_ready = ev_ready[3];

    for (genvar n = 0; n < 4; n++) begin : g_stream
        top_event_slice u_slice (
            .clk        (clk),
            .rst_n      (top_rst_n),
            .rst_sync_n (rst_sync_n),
            .ev_valid   (ev_valid[n]),
            .ev_ready   (ev_ready[n]),
            .ev_data    (ev_data[n]),
            .accept     (accept),
            .row_start  (row_start),
            .closed     (stream_closed[n]),
            .drained    (stream_drained[n]),
            .lane_valid (ev_lane_valid[n]),
            .lane_data  (ev_lane_data[n]),
            .lane_credit(ev_credit[n])
        );
    end

    top_command u_command (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data),
        .sts_idle         (sts_idle),
        .sts_drop         (sts_drop),
        .stream_closed    (stream_closed),
        .stream_drained   (stream_drained),
        .crossbar_empty   (crossbar_empty),
        .bank_busy        (bank_busy),
        .writeback_empty  (writeback_empty),
        .load_done        (load_done),
        .form_done        (form_done),
        .template_valid   (template_valid),
        .readout_done     (readout_done),
        .clear_active     (clear_active),
        .accumulate_active(accumulate_active),
        .calibrate_active (calibrate_active),
        .clear_count      (clear_count),
        .accept           (accept),
        .row_start        (row_start),
        .load_start       (load_start),
        .form_start       (form_start),
        .row              (row),
        .calibration_frame(calibration_frame),
        .ctl_calibrate    (ctl_calibrate),
        .readout_start    (readout_start),
        .readout_header   (readout_header),
        .dump_start       (dump_start),
        .command_write    (command_write),
        .command_address  (command_address),
        .command_mask     (command_mask),
        .command_data     (command_data)
    );

    // lanes
    dtof_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n[0]),
        .lane_id       (2'd0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .ev_valid      (ev_lane_valid[0]),
        .ev_data       (ev_lane_data[0]),
        .ev_credit     (ev_credit[0]),
        .upd0_valid    (upd0_valid[0]),
        .upd0_pixel    (upd0_pixel[0]),
        .upd0_bin      (upd0_bin[0]),
        .upd0_weight   (upd0_weight[0]),
        .upd0_credit   (upd0_credit[0]),
        .upd1_valid    (upd1_valid[0]),
        .upd1_pixel    (upd1_pixel[0]),
        .upd1_bin      (upd1_bin[0]),
        .upd1_weight   (upd1_weight[0]),
        .upd1_credit   (upd1_credit[0]),
        .rd_valid      (rd_valid[0]),
        .rd_pixel      (rd_pixel[0]),
        .rd_bin        (rd_bin[0]),
        .rd_credit     (rd_credit[0]),
        .rsp_valid     (rsp_valid[0]),
        .rsp_data      (rsp_data[0]),
        .rsp_exponent  (rsp_exponent[0]),
        .skew_ld_valid (skew_ld_valid[0]),
        .skew_ld_word  (skew_ld_word),
        .skew_ld_data  (skew_ld_data),
        .skew_wb_valid (skew_wb_valid[0]),
        .skew_wb_word  (skew_wb_word[0]),
        .skew_wb_data  (skew_wb_data[0]),
        .skew_wb_credit(skew_wb_credit[0]),
        .tpl_valid     (tpl_valid),
        .tpl_index     (tpl_index),
        .tpl_data      (tpl_data),
        .ctl_calibrate (ctl_calibrate),
        .sts_idle      (sts_idle[0]),
        .sts_drop      (sts_drop[0])
    );

    dtof_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n[1]),
        .lane_id       (2'd1),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .ev_valid      (ev_lane_valid[1]),
        .ev_data       (ev_lane_data[1]),
        .ev_credit     (ev_credit[1]),
        .upd0_valid    (upd0_valid[1]),
        .upd0_pixel    (upd0_pixel[1]),
        .upd0_bin      (upd0_bin[1]),
        .upd0_weight   (upd0_weight[1]),
        .upd0_credit   (upd0_credit[1]),
        .upd1_valid    (upd1_valid[1]),
        .upd1_pixel    (upd1_pixel[1]),
        .upd1_bin      (upd1_bin[1]),
        .upd1_weight   (upd1_weight[1]),
        .upd1_credit   (upd1_credit[1]),
        .rd_valid      (rd_valid[1]),
        .rd_pixel      (rd_pixel[1]),
        .rd_bin        (rd_bin[1]),
        .rd_credit     (rd_credit[1]),
        .rsp_valid     (rsp_valid[1]),
        .rsp_data      (rsp_data[1]),
        .rsp_exponent  (rsp_exponent[1]),
        .skew_ld_valid (skew_ld_valid[1]),
        .skew_ld_word  (skew_ld_word),
        .skew_ld_data  (skew_ld_data),
        .skew_wb_valid (skew_wb_valid[1]),
        .skew_wb_word  (skew_wb_word[1]),
        .skew_wb_data  (skew_wb_data[1]),
        .skew_wb_credit(skew_wb_credit[1]),
        .tpl_valid     (tpl_valid),
        .tpl_index     (tpl_index),
        .tpl_data      (tpl_data),
        .ctl_calibrate (ctl_calibrate),
        .sts_idle      (sts_idle[1]),
        .sts_drop      (sts_drop[1])
    );

    dtof_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n[2]),
        .lane_id       (2'd2),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .ev_valid      (ev_lane_valid[2]),
        .ev_data       (ev_lane_data[2]),
        .ev_credit     (ev_credit[2]),
        .upd0_valid    (upd0_valid[2]),
        .upd0_pixel    (upd0_pixel[2]),
        .upd0_bin      (upd0_bin[2]),
        .upd0_weight   (upd0_weight[2]),
        .upd0_credit   (upd0_credit[2]),
        .upd1_valid    (upd1_valid[2]),
        .upd1_pixel    (upd1_pixel[2]),
        .upd1_bin      (upd1_bin[2]),
        .upd1_weight   (upd1_weight[2]),
        .upd1_credit   (upd1_credit[2]),
        .rd_valid      (rd_valid[2]),
        .rd_pixel      (rd_pixel[2]),
        .rd_bin        (rd_bin[2]),
        .rd_credit     (rd_credit[2]),
        .rsp_valid     (rsp_valid[2]),
        .rsp_data      (rsp_data[2]),
        .rsp_exponent  (rsp_exponent[2]),
        .skew_ld_valid (skew_ld_valid[2]),
        .skew_ld_word  (skew_ld_word),
        .skew_ld_data  (skew_ld_data),
        .skew_wb_valid (skew_wb_valid[2]),
        .skew_wb_word  (skew_wb_word[2]),
        .skew_wb_data  (skew_wb_data[2]),
        .skew_wb_credit(skew_wb_credit[2]),
        .tpl_valid     (tpl_valid),
        .tpl_index     (tpl_index),
        .tpl_data      (tpl_data),
        .ctl_calibrate (ctl_calibrate),
        .sts_idle      (sts_idle[2]),
        .sts_drop      (sts_drop[2])
    );

    dtof_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n[3]),
        .lane_id       (2'd3),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .ev_valid      (ev_lane_valid[3]),
        .ev_data       (ev_lane_data[3]),
        .ev_credit     (ev_credit[3]),
        .upd0_valid    (upd0_valid[3]),
        .upd0_pixel    (upd0_pixel[3]),
        .upd0_bin      (upd0_bin[3]),
        .upd0_weight   (upd0_weight[3]),
        .upd0_credit   (upd0_credit[3]),
        .upd1_valid    (upd1_valid[3]),
        .upd1_pixel    (upd1_pixel[3]),
        .upd1_bin      (upd1_bin[3]),
        .upd1_weight   (upd1_weight[3]),
        .upd1_credit   (upd1_credit[3]),
        .rd_valid      (rd_valid[3]),
        .rd_pixel      (rd_pixel[3]),
        .rd_bin        (rd_bin[3]),
        .rd_credit     (rd_credit[3]),
        .rsp_valid     (rsp_valid[3]),
        .rsp_data      (rsp_data[3]),
        .rsp_exponent  (rsp_exponent[3]),
        .skew_ld_valid (skew_ld_valid[3]),
        .skew_ld_word  (skew_ld_word),
        .skew_ld_data  (skew_ld_data),
        .skew_wb_valid (skew_wb_valid[3]),
        .skew_wb_word  (skew_wb_word[3]),
        .skew_wb_data  (skew_wb_data[3]),
        .skew_wb_credit(skew_wb_credit[3]),
        .tpl_valid     (tpl_valid),
        .tpl_index     (tpl_index),
        .tpl_data      (tpl_data),
        .ctl_calibrate (ctl_calibrate),
        .sts_idle      (sts_idle[3]),
        .sts_drop      (sts_drop[3])
    );

    // Updates reach the crossbar only in the accumulate and drain phases, and
    // reads and skew write-backs only in the calibration phase, because the
    // command decoder leaves each phase only once every lane is idle and every
    // credit is back. Both gates are open in reset for the buffers' resets.
    assign accumulate_enable = !top_rst_n || accumulate_active;
    assign calibrate_enable = !top_rst_n || calibrate_active;

    dtof_clock_gate u_accumulate_gate (
        .clk      (clk),
        .enable   (accumulate_enable),
        .scan_en  (scan_en),
        .gated_clk(accumulate_clk)
    );

    dtof_clock_gate u_calibrate_gate (
        .clk      (clk),
        .enable   (calibrate_enable),
        .scan_en  (scan_en),
        .gated_clk(calibrate_clk)
    );

    top_crossbar u_crossbar (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .accumulate_clk(accumulate_clk),
        .calibrate_clk (calibrate_clk),
        .upd0_valid    (upd0_valid),
        .upd0_pixel    (upd0_pixel),
        .upd0_bin      (upd0_bin),
        .upd0_weight   (upd0_weight),
        .upd0_credit   (upd0_credit),
        .upd1_valid    (upd1_valid),
        .upd1_pixel    (upd1_pixel),
        .upd1_bin      (upd1_bin),
        .upd1_weight   (upd1_weight),
        .upd1_credit   (upd1_credit),
        .rd_valid      (rd_valid),
        .rd_pixel      (rd_pixel),
        .rd_bin        (rd_bin),
        .rd_credit     (rd_credit),
        .grant_valid   (grant_valid),
        .grant_read    (grant_read),
        .grant_lane    (grant_lane),
        .grant_pixel   (grant_pixel),
        .grant_bin     (grant_bin),
        .grant_weight  (grant_weight),
        .exponent_table(exponent_table),
        .response_read (response_read),
        .response_lane (response_lane),
        .response_half (response_half),
        .bank_data     (bank_data),
        .rsp_valid     (rsp_valid),
        .rsp_data      (rsp_data),
        .rsp_exponent  (rsp_exponent),
        .empty         (crossbar_empty)
    );

    // bank pipelines
    for (genvar b = 0; b < 4; b++) begin : g_bank
        top_bank u_pipeline (
            .clk            (clk),
            .rst_n          (top_rst_n),
            .scan_en        (scan_en),
            .grant_valid    (grant_valid[b]),
            .grant_read     (grant_read[b]),
            .grant_lane     (grant_lane[b]),
            .grant_pixel    (grant_pixel[b]),
            .grant_bin      (grant_bin[b]),
            .grant_weight   (grant_weight[b]),
            .readout_read   (readout_read[b]),
            .readout_address(readout_address),
            .clear_write    (clear_write[b]),
            .clear_address  (clear_address),
            .table_clear    (row_start),
            .sram_write_en  (bank_write_en[b]),
            .sram_write_mask(bank_write_mask[b]),
            .sram_write_addr(bank_write_addr[b]),
            .sram_write_data(bank_write_data[b]),
            .sram_read_en   (bank_read_en[b]),
            .sram_read_addr (bank_read_addr[b]),
            .sram_read_data (bank_sram_data[b]),
            .read_data      (bank_data[b]),
            .response_read  (response_read[b]),
            .response_lane  (response_lane[b]),
            .response_half  (response_half[b]),
            .exponent_table (exponent_table[b]),
            .busy           (bank_busy[b])
        );
    end

    dtof_bank_sram u_bank0 (
        .clk       (clk),
        .write_en  (bank_write_en[0]),
        .write_mask(bank_write_mask[0]),
        .write_addr(bank_write_addr[0]),
        .write_data(bank_write_data[0]),
        .read_en   (bank_read_en[0]),
        .read_addr (bank_read_addr[0]),
        .read_data (bank_sram_data[0])
    );

    dtof_bank_sram u_bank1 (
        .clk       (clk),
        .write_en  (bank_write_en[1]),
        .write_mask(bank_write_mask[1]),
        .write_addr(bank_write_addr[1]),
        .write_data(bank_write_data[1]),
        .read_en   (bank_read_en[1]),
        .read_addr (bank_read_addr[1]),
        .read_data (bank_sram_data[1])
    );

    dtof_bank_sram u_bank2 (
        .clk       (clk),
        .write_en  (bank_write_en[2]),
        .write_mask(bank_write_mask[2]),
        .write_addr(bank_write_addr[2]),
        .write_data(bank_write_data[2]),
        .read_en   (bank_read_en[2]),
        .read_addr (bank_read_addr[2]),
        .read_data (bank_sram_data[2])
    );

    dtof_bank_sram u_bank3 (
        .clk       (clk),
        .write_en  (bank_write_en[3]),
        .write_mask(bank_write_mask[3]),
        .write_addr(bank_write_addr[3]),
        .write_data(bank_write_data[3]),
        .read_en   (bank_read_en[3]),
        .read_addr (bank_read_addr[3]),
        .read_data (bank_sram_data[3])
    );

    // skew map
    top_skew_map u_skew_control (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .calibrate_clk  (calibrate_clk),
        .clear_active   (clear_active),
        .clear_count    (clear_count),
        .load_start     (load_start),
        .row            (row),
        .load_done      (load_done),
        .command_write  (command_write),
        .command_address(command_address),
        .command_mask   (command_mask),
        .command_data   (command_data),
        .dump_read      (skew_read),
        .dump_address   (skew_read_address),
        .skew_wb_valid  (skew_wb_valid),
        .skew_wb_word   (skew_wb_word),
        .skew_wb_data   (skew_wb_data),
        .skew_wb_credit (skew_wb_credit),
        .skew_ld_valid  (skew_ld_valid),
        .skew_ld_word   (skew_ld_word),
        .read_data      (skew_ld_data),
        .writeback_empty(writeback_empty),
        .sram_write_en  (skew_write_en),
        .sram_write_mask(skew_write_mask),
        .sram_write_addr(skew_write_addr),
        .sram_write_data(skew_write_data),
        .sram_read_en   (skew_read_en),
        .sram_read_addr (skew_read_addr),
        .sram_read_data (skew_sram_data)
    );

    dtof_skew_sram u_skew_map (
        .clk       (clk),
        .write_en  (skew_write_en),
        .write_mask(skew_write_mask),
        .write_addr(skew_write_addr),
        .write_data(skew_write_data),
        .read_en   (skew_read_en),
        .read_addr (skew_read_addr),
        .read_data (skew_sram_data)
    );

    // read-out and template
    top_readout u_readout (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .rst_sync_n        (rst_sync_n),
        .readout_start     (readout_start),
        .readout_header    (readout_header),
        .dump_start        (dump_start),
        .done              (readout_done),
        .clear_active      (clear_active),
        .clear_count       (clear_count[7:0]),
        .bank_read         (readout_read),
        .bank_read_address (readout_address),
        .bank_clear        (clear_write),
        .bank_clear_address(clear_address),
        .bank_data         (bank_data),
        .skew_read         (skew_read),
        .skew_read_address (skew_read_address),
        .skew_data         (skew_ld_data),
        .word_moved        (word_moved),
        .word              (word),
        .hist_valid        (hist_valid),
        .hist_ready        (hist_ready),
        .hist_data         (hist_data),
        .hist_last         (hist_last)
    );

    top_template u_template (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .clear_active  (clear_active),
        .accumulate    (word_moved && calibration_frame),
        .word          (word),
        .form_start    (form_start),
        .form_done     (form_done),
        .template_valid(template_valid),
        .tpl_valid     (tpl_valid),
        .tpl_index     (tpl_index),
        .tpl_data      (tpl_data)
    );

    // the flow stitches the top's own chains onto bits 9:8
    assign scan_out[9:8] = 2'b00;

endmodule
