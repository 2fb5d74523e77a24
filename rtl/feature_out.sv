// ============================================================================
// feature_out.sv
// Feature record delay and east-edge output register
// ============================================================================

module feature_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_s11,
    input  logic [11:0] fsc_s11,
    input  logic [11:0] halo_s11,
    input  logic [9:0]  xc_s11,
    input  logic [2:0]  facet_s11,
    input  logic        first_s11,
    input  logic [6:0]  line7_s11,
    input  logic [10:0] width_s12,
    input  logic [7:0]  ratio_s15,
    output logic        feat_valid,
    output logic [63:0] feat_data
);

    logic        pix_s12;
    logic        pix_s13;
    logic        pix_s14;
    logic        pix_s15;
    logic        clk_s12;
    logic        clk_s13;
    logic        clk_s14;
    logic        clk_s15;
    logic        clk_s16;

    // Record without ratio and width: {line7, first, facet, xc, halo, fsc}
    logic [44:0] record_s12;
    logic [44:0] record_s13;
    logic [44:0] record_s14;
    logic [44:0] record_s15;
    logic [10:0] width_s13;
    logic [10:0] width_s14;
    logic [10:0] width_s15;

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_s12    <= 1'b0;
            pix_s13    <= 1'b0;
            pix_s14    <= 1'b0;
            pix_s15    <= 1'b0;
            feat_valid <= 1'b0;
        end else begin
            pix_s12    <= pix_s11;
            pix_s13    <= pix_s12;
            pix_s14    <= pix_s13;
            pix_s15    <= pix_s14;
            feat_valid <= pix_s15;
        end
    end

    // ------------------------------------------------------------------------
    // Record delay, S12 to S15
    // ------------------------------------------------------------------------

    clock_gate u_gate_s12 (
        .clk         (clk),
        .enable      (pix_s11),
        .test_enable (scan_en),
        .gated_clk   (clk_s12)
    );

    clock_gate u_gate_s13 (
        .clk         (clk),
        .enable      (pix_s12),
        .test_enable (scan_en),
        .gated_clk   (clk_s13)
    );

    clock_gate u_gate_s14 (
        .clk         (clk),
        .enable      (pix_s13),
        .test_enable (scan_en),
        .gated_clk   (clk_s14)
    );

    clock_gate u_gate_s15 (
        .clk         (clk),
        .enable      (pix_s14),
        .test_enable (scan_en),
        .gated_clk   (clk_s15)
    );

    always_ff @(posedge clk_s12) begin
        record_s12 <= {line7_s11, first_s11, facet_s11, xc_s11, halo_s11, fsc_s11};
    end

    always_ff @(posedge clk_s13) begin
        record_s13 <= record_s12;
        width_s13  <= width_s12;
    end

    always_ff @(posedge clk_s14) begin
        record_s14 <= record_s13;
        width_s14  <= width_s13;
    end

    always_ff @(posedge clk_s15) begin
        record_s15 <= record_s14;
        width_s15  <= width_s14;
    end

    // ------------------------------------------------------------------------
    // Output register, S16
    // ------------------------------------------------------------------------

    // The gate also opens during reset, so that simulation applies the reset
    // even when rst_n has no falling edge.
    clock_gate u_gate_s16 (
        .clk         (clk),
        .enable      (pix_s15 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_s16)
    );

    always_ff @(posedge clk_s16 or negedge rst_n) begin
        if (!rst_n)
            feat_data <= 64'd0;
        else
            feat_data <= {record_s15[44:24], width_s15, ratio_s15, record_s15[23:0]};
    end

endmodule
