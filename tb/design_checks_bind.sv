// ===========================================================================
// design_checks_bind.sv
// Checks bound inside the design for the second bench
// ===========================================================================

bind correction table_pin_check u_table_pin_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (u_table.enable),
    .write  (u_table.write)
);

bind facet_timing divider_race_monitor u_divider_race_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .divider_start  (divider_start),
    .period_write   (period_write),
    .period_changed (period_changed),
    .changed_facet  (changed_facet),
    .taken_facet    (queue_entry[queue_head])
);

bind correction table_access_check u_table_access_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_high     (tbl_high),
    .pix_s6       (pix_s6),
    .table_enable (u_table.enable),
    .table_write  (u_table.write),
    .staged_load  (u_gate_staged.enable)
);

bind scanrx table_use_requests u_table_use_requests (
    .clk_apb    (clk_apb),
    .apb_psel   (apb_psel),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist table_use_macro u_table_use_macro (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN)
);

bind sg13g2_slgcp_1 table_use_gate u_table_use_gate (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE)
);

bind apb_bridge bridge_reset_skew u_bridge_reset_skew (
    .clk     (clk),
    .rst_n   (rst_n),
    .tbl_req (tbl_req)
);

bind correction table_reset_pins u_table_reset_pins (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (u_table.enable),
    .write     (u_table.write),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_high  (tbl_high),
    .tbl_done  (tbl_done),
    .taken     (taken),
    .pix_s6    (pix_s6)
);
