// ===========================================================================
// scanrx.sv
// Talkeetna-ScanRx scanner receiver top level
// ===========================================================================

module scanrx (
    input  logic        clk_core,
    input  logic        clk_apb,
    input  logic        rst_core_n,
    input  logic        rst_apb_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [8:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [8:0]  scan_out,
    input  logic        adc_valid,
    input  logic [11:0] adc_fsc,
    input  logic [11:0] adc_halo,
    input  logic [11:0] adc_fl1,
    input  logic [11:0] adc_fl2,
    input  logic        adc_sos,
    input  logic [3:0]  adc_sos_time,
    output logic [2:0]  adc_facet,
    output logic        feat_valid,
    output logic [63:0] feat_data,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr
);

    // The chains are stitched after synthesis
    assign scan_out = 9'd0;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic rst_core_sync_n;
    logic rst_apb_sync_n;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_sync_n)
    );

    reset_sync u_rst_apb (
        .clk       (clk_apb),
        .rst_n_in  (rst_apb_n),
        .test_mode (test_mode),
        .rst_n_out (rst_apb_sync_n)
    );

    // -----------------------------------------------------------------------
    // APB crossing
    // -----------------------------------------------------------------------

    logic        req_toggle;
    logic        ack_toggle;
    logic [11:0] hold_addr;
    logic        hold_write;
    logic [31:0] hold_wdata;
    logic [31:0] resp_rdata;
    logic        resp_error;

    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_hit;
    logic [31:0] reg_rdata;
    logic        reg_error;

    logic        tbl_req;
    logic        tbl_write;
    logic [7:0]  tbl_index;
    logic        tbl_high;
    logic [31:0] tbl_wdata;
    logic        tbl_done;
    logic [31:0] tbl_rdata;

    logic [3:0]  loop_shift;
    logic [11:0] threshold;
    logic        status_clear;
    logic        sweep_busy;
    logic        overflow;
    logic [7:0]  missed_count;
    logic [7:0]  rejected_count;

    // Each half takes the other domain's pin reset, not its synchronized
    // one, and synchronizes it itself.
    apb_slave u_apb_slave (
        .clk         (clk_apb),
        .rst_n       (rst_apb_sync_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .rst_core_n  (rst_core_n),
        .ack_toggle  (ack_toggle),
        .resp_rdata  (resp_rdata),
        .resp_error  (resp_error),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .req_toggle  (req_toggle),
        .hold_addr   (hold_addr),
        .hold_write  (hold_write),
        .hold_wdata  (hold_wdata)
    );

    apb_bridge u_apb_bridge (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .req_toggle     (req_toggle),
        .hold_addr      (hold_addr),
        .hold_write     (hold_write),
        .hold_wdata     (hold_wdata),
        .rst_apb_n      (rst_apb_n),
        .ack_toggle     (ack_toggle),
        .resp_rdata     (resp_rdata),
        .resp_error     (resp_error),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_hit        (reg_hit),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_index      (tbl_index),
        .tbl_high       (tbl_high),
        .tbl_wdata      (tbl_wdata),
        .tbl_done       (tbl_done),
        .tbl_rdata      (tbl_rdata),
        .loop_shift     (loop_shift),
        .threshold      (threshold),
        .status_clear   (status_clear),
        .sweep_busy     (sweep_busy),
        .overflow       (overflow),
        .missed_count   (missed_count),
        .rejected_count (rejected_count)
    );

    // -----------------------------------------------------------------------
    // Front end and facet timing
    // -----------------------------------------------------------------------

    logic        valid_s0;
    logic [47:0] samples_s0;
    logic        sos_s0;
    logic [3:0]  sos_time_s0;
    logic [2:0]  line_facet;

    logic        pix_s2;
    logic [4:0]  phase_s2;
    logic [9:0]  xraw_s2;
    logic [2:0]  facet_s2;
    logic        first_s2;

    adc_input u_adc_input (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .adc_valid    (adc_valid),
        .adc_fsc      (adc_fsc),
        .adc_halo     (adc_halo),
        .adc_fl1      (adc_fl1),
        .adc_fl2      (adc_fl2),
        .adc_sos      (adc_sos),
        .adc_sos_time (adc_sos_time),
        .sweep_busy   (sweep_busy),
        .line_facet   (line_facet),
        .valid_s0     (valid_s0),
        .samples_s0   (samples_s0),
        .sos_s0       (sos_s0),
        .sos_time_s0  (sos_time_s0),
        .adc_facet    (adc_facet)
    );

    facet_timing u_facet_timing (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .valid_s0       (valid_s0),
        .sos_s0         (sos_s0),
        .sos_time_s0    (sos_time_s0),
        .sweep_busy     (sweep_busy),
        .loop_shift     (loop_shift),
        .status_clear   (status_clear),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .pix_s2         (pix_s2),
        .phase_s2       (phase_s2),
        .xraw_s2        (xraw_s2),
        .facet_s2       (facet_s2),
        .first_s2       (first_s2),
        .line_facet     (line_facet),
        .reg_hit        (reg_hit),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .missed_count   (missed_count),
        .rejected_count (rejected_count)
    );

    // -----------------------------------------------------------------------
    // Resampler and correction
    // -----------------------------------------------------------------------

    logic        pix_s5;
    logic        pix_s6;
    logic [9:0]  xraw_s6;
    logic [2:0]  facet_s6;
    logic        pix_s8;
    logic [47:0] filt_s8;
    logic [9:0]  xraw_s8;
    logic [2:0]  facet_s8;
    logic        first_s8;

    logic        pix_s9;
    logic [9:0]  xc_s9;
    logic        revisit_s9;
    logic        first_s9;
    logic        pix_s11;
    logic [47:0] corr_s11;
    logic [9:0]  xc_s11;
    logic [2:0]  facet_s11;
    logic        first_s11;
    logic [12:0] sum_s11;

    resampler u_resampler (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .scan_en    (scan_en),
        .valid_s0   (valid_s0),
        .samples_s0 (samples_s0),
        .pix_s2     (pix_s2),
        .phase_s2   (phase_s2),
        .xraw_s2    (xraw_s2),
        .facet_s2   (facet_s2),
        .first_s2   (first_s2),
        .pix_s5     (pix_s5),
        .pix_s6     (pix_s6),
        .xraw_s6    (xraw_s6),
        .facet_s6   (facet_s6),
        .pix_s8     (pix_s8),
        .filt_s8    (filt_s8),
        .xraw_s8    (xraw_s8),
        .facet_s8   (facet_s8),
        .first_s8   (first_s8)
    );

    correction u_correction (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .scan_en    (scan_en),
        .pix_s5     (pix_s5),
        .pix_s6     (pix_s6),
        .xraw_s6    (xraw_s6),
        .facet_s6   (facet_s6),
        .pix_s8     (pix_s8),
        .filt_s8    (filt_s8),
        .xraw_s8    (xraw_s8),
        .facet_s8   (facet_s8),
        .first_s8   (first_s8),
        .tbl_req    (tbl_req),
        .tbl_write  (tbl_write),
        .tbl_index  (tbl_index),
        .tbl_high   (tbl_high),
        .tbl_wdata  (tbl_wdata),
        .tbl_done   (tbl_done),
        .tbl_rdata  (tbl_rdata),
        .pix_s9     (pix_s9),
        .xc_s9      (xc_s9),
        .revisit_s9 (revisit_s9),
        .first_s9   (first_s9),
        .pix_s11    (pix_s11),
        .corr_s11   (corr_s11),
        .xc_s11     (xc_s11),
        .facet_s11  (facet_s11),
        .first_s11  (first_s11),
        .sum_s11    (sum_s11)
    );

    // -----------------------------------------------------------------------
    // Line buffer, halo width, ratio and output
    // -----------------------------------------------------------------------

    logic [11:0] fsc_s11;
    logic [11:0] halo_s11;
    logic [11:0] fl1_s11;

    assign fsc_s11  = corr_s11[11:0];
    assign halo_s11 = corr_s11[23:12];
    assign fl1_s11  = corr_s11[35:24];

    logic [10:0] run_new;
    logic [10:0] prev_run1;
    logic [10:0] prev_run2;
    logic [10:0] prev_run3;
    logic [6:0]  line7_s11;
    logic        pix_s12;
    logic [10:0] width_s12;
    logic        pix_s15;
    logic [7:0]  ratio_s15;

    line_buffer u_line_buffer (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .scan_en    (scan_en),
        .pix_s9     (pix_s9),
        .xc_s9      (xc_s9),
        .revisit_s9 (revisit_s9),
        .first_s9   (first_s9),
        .pix_s11    (pix_s11),
        .first_s11  (first_s11),
        .xc_s11     (xc_s11),
        .run_new    (run_new),
        .prev_run1  (prev_run1),
        .prev_run2  (prev_run2),
        .prev_run3  (prev_run3),
        .line7_s11  (line7_s11),
        .sweep_busy (sweep_busy),
        .overflow   (overflow)
    );

    halo_width u_halo_width (
        .clk       (clk_core),
        .rst_n     (rst_core_sync_n),
        .pix_s11   (pix_s11),
        .first_s11 (first_s11),
        .halo_s11  (halo_s11),
        .threshold (threshold),
        .prev_run1 (prev_run1),
        .prev_run2 (prev_run2),
        .prev_run3 (prev_run3),
        .run_new   (run_new),
        .pix_s12   (pix_s12),
        .width_s12 (width_s12)
    );

    ratio_divider u_ratio_divider (
        .clk       (clk_core),
        .rst_n     (rst_core_sync_n),
        .scan_en   (scan_en),
        .pix_s11   (pix_s11),
        .fl1_s11   (fl1_s11),
        .sum_s11   (sum_s11),
        .pix_s15   (pix_s15),
        .ratio_s15 (ratio_s15)
    );

    feature_out u_feature_out (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .scan_en    (scan_en),
        .pix_s11    (pix_s11),
        .fsc_s11    (fsc_s11),
        .halo_s11   (halo_s11),
        .xc_s11     (xc_s11),
        .facet_s11  (facet_s11),
        .first_s11  (first_s11),
        .line7_s11  (line7_s11),
        .width_s12  (width_s12),
        .ratio_s15  (ratio_s15),
        .feat_valid (feat_valid),
        .feat_data  (feat_data)
    );

endmodule
