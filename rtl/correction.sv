// ============================================================================
// correction.sv
// Facet table, position and gain correction
// ============================================================================

module correction (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_s5,
    input  logic        pix_s6,
    input  logic [9:0]  xraw_s6,
    input  logic [2:0]  facet_s6,
    input  logic        pix_s8,
    input  logic [47:0] filt_s8,
    input  logic [9:0]  xraw_s8,
    input  logic [2:0]  facet_s8,
    input  logic        first_s8,
    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [7:0]  tbl_index,
    input  logic        tbl_high,
    input  logic [31:0] tbl_wdata,
    output logic        tbl_done,
    output logic [31:0] tbl_rdata,
    output logic        pix_s9,
    output logic [9:0]  xc_s9,
    output logic        revisit_s9,
    output logic        first_s9,
    output logic        pix_s11,
    output logic [47:0] corr_s11,
    output logic [9:0]  xc_s11,
    output logic [2:0]  facet_s11,
    output logic        first_s11,
    output logic [12:0] sum_s11
);

    localparam int CHANNELS = 4;

    logic        taken;
    logic        read_slot;
    logic        low_write;
    logic        start;
    logic        table_access;
    logic        read_pending;
    logic        staged_clk;
    logic [31:0] staged_low;

    logic        table_enable;
    logic [7:0]  table_addr;
    logic [63:0] table_rdata;

    logic        pix_s7;
    logic        word_clk;
    logic [63:0] word_s8;

    logic        clk_s9;
    logic        clk_s10;
    logic        clk_s11;

    logic [16:0] position;
    logic [9:0]  xc_next;
    logic        above;
    logic [9:0]  highest_xc;

    logic        pix_s10;
    logic [9:0]  xc_s10;
    logic [2:0]  facet_s9;
    logic [2:0]  facet_s10;
    logic        first_s10;

    logic [11:0] corr_next [CHANNELS];

    // ------------------------------------------------------------------------
    // APB table access
    // ------------------------------------------------------------------------

    // A low-half write only fills the staging register, so it needs no free
    // table cycle. Every other access waits for a cycle without a pixel read.
    //
    // A core reset may reach the flops behind the table's enable and write
    // pins in any order, and the table keeps its contents over that reset.
    // Each term of those pins is therefore either a flop that the reset
    // clears to 0 and that enters uninverted (tbl_req, pix_s6), or a flop
    // without reset (taken, read_slot, and the bridge's access registers),
    // which the assertion cannot change. At the assertion the pins can only
    // fall, and the table address stays as it is. After one clk_core edge
    // in reset, tbl_req and pix_s5 are 0, so taken and read_slot are 0 too.
    assign low_write    = tbl_write & ~tbl_high;
    assign start        = tbl_req & ~taken & (low_write | ~read_slot);
    assign table_access = start & ~low_write;

    // read_slot equals pix_s6 except in a reset: the cycle holds a pixel's
    // table read.
    always_ff @(posedge clk) begin
        read_slot <= pix_s5;
    end

    // taken stays set from the start of an access until tbl_req falls, so a
    // request still held in the cycle after tbl_done is not served twice.
    always_ff @(posedge clk) begin
        taken <= tbl_req & (taken | start);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            tbl_done     <= 1'b0;
        end else begin
            read_pending <= table_access & ~tbl_write;
            tbl_done     <= (start & tbl_write) | read_pending;
        end
    end

    clock_gate u_gate_staged (
        .clk         (clk),
        .enable      (start & low_write),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
        staged_low <= tbl_wdata;
    end

    // The read word lands in word_s8, which no pixel uses in that cycle.
    assign tbl_rdata = tbl_high ? word_s8[63:32] : word_s8[31:0];

    // ------------------------------------------------------------------------
    // Facet table, read at S7 and captured at S8
    // ------------------------------------------------------------------------

    // The write pin follows a started APB table write, so it is 0 whenever
    // the macro is idle.
    assign table_enable = pix_s6 | table_access;
    assign table_addr   = read_slot ? {facet_s6, xraw_s6[9:5]} : tbl_index;

    sram_256x64 u_table (
        .clk    (clk),
        .enable (table_enable),
        .write  (table_access & tbl_write),
        .addr   (table_addr),
        .wdata  ({tbl_wdata, staged_low}),
        .wmask  ({64{1'b1}}),
        .rdata  (table_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pix_s7 <= 1'b0;
        else
            pix_s7 <= pix_s6;
    end

    clock_gate u_gate_s8 (
        .clk         (clk),
        .enable      (pix_s7 | read_pending),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_s8 <= table_rdata;
    end

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_s9  <= 1'b0;
            pix_s10 <= 1'b0;
            pix_s11 <= 1'b0;
        end else begin
            pix_s9  <= pix_s8;
            pix_s10 <= pix_s9;
            pix_s11 <= pix_s10;
        end
    end

    // ------------------------------------------------------------------------
    // S9: corrected position, revisit, gain partial products
    // ------------------------------------------------------------------------

    assign position = {7'd0, xraw_s8} + {word_s8[63], word_s8[63:48]};
    assign xc_next  = position[16] ? 10'd0 : (position[9:0] | {10{|position[15:10]}});
    assign above    = xc_next > highest_xc;

    clock_gate u_gate_s9 (
        .clk         (clk),
        .enable      (pix_s8),
        .test_enable (scan_en),
        .gated_clk   (clk_s9)
    );

    always_ff @(posedge clk_s9) begin
        xc_s9      <= xc_next;
        revisit_s9 <= ~first_s8 & ~above;
        first_s9   <= first_s8;
        facet_s9   <= facet_s8;
        if (first_s8 | above)
            highest_xc <= xc_next;
    end

    // Each gain is split at bit 6. The low six bits of the low product
    // never carry into the rounded result, so they are not kept.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_gain
        logic [11:0] sample;
        logic [11:0] gain;
        logic [17:0] low_product;
        logic [17:0] high_product;
        logic [11:0] low_s9;
        logic [17:0] high_s9;
        logic [17:0] rounded;
        logic [13:0] rounded_s10;
        logic [11:0] corrected_s11;

        assign sample       = filt_s8[12*c +: 12];
        assign gain         = word_s8[12*c +: 12];
        assign low_product  = sample * gain[5:0];
        assign high_product = sample * gain[11:6];

        always_ff @(posedge clk_s9) begin
            low_s9  <= low_product[17:6];
            high_s9 <= high_product;
        end

        // S10: (y x g + 512) >> 10, counted in units of 64
        assign rounded = {6'd0, low_s9} + high_s9 + 18'd8;

        always_ff @(posedge clk_s10) begin
            rounded_s10 <= rounded[17:4];
        end

        // S11: saturate
        assign corr_next[c] = rounded_s10[11:0] | {12{|rounded_s10[13:12]}};

        always_ff @(posedge clk_s11) begin
            corrected_s11 <= corr_next[c];
        end

        assign corr_s11[12*c +: 12] = corrected_s11;
    end

    // ------------------------------------------------------------------------
    // S10 and S11 context
    // ------------------------------------------------------------------------

    clock_gate u_gate_s10 (
        .clk         (clk),
        .enable      (pix_s9),
        .test_enable (scan_en),
        .gated_clk   (clk_s10)
    );

    always_ff @(posedge clk_s10) begin
        xc_s10    <= xc_s9;
        facet_s10 <= facet_s9;
        first_s10 <= first_s9;
    end

    clock_gate u_gate_s11 (
        .clk         (clk),
        .enable      (pix_s10),
        .test_enable (scan_en),
        .gated_clk   (clk_s11)
    );

    always_ff @(posedge clk_s11) begin
        xc_s11    <= xc_s10;
        facet_s11 <= facet_s10;
        first_s11 <= first_s10;
        sum_s11   <= {1'b0, corr_next[2]} + {1'b0, corr_next[3]};
    end

endmodule
