// ===========================================================================
// resampler.sv
// Coefficient broadcast and the four channel filters
// ===========================================================================

module resampler
    import scanrx_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid_s0,
    input  logic [47:0] samples_s0,
    input  logic        pix_s2,
    input  logic [4:0]  phase_s2,
    input  logic [9:0]  xraw_s2,
    input  logic [2:0]  facet_s2,
    input  logic        first_s2,
    output logic        pix_s5,
    output logic        pix_s6,
    output logic [9:0]  xraw_s6,
    output logic [2:0]  facet_s6,
    output logic        pix_s8,
    output logic [47:0] filt_s8,
    output logic [9:0]  xraw_s8,
    output logic [2:0]  facet_s8,
    output logic        first_s8
);

    localparam int CONTEXT_BITS = XRAW_BITS + FACET_BITS + 1;

    // -----------------------------------------------------------------------
    // Pixel valid and shift flag
    // -----------------------------------------------------------------------

    logic       shifted_s2;
    logic [8:3] pix_valid;
    wire  [7:2] pix_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_s2 <= 1'b0;
            pix_valid  <= '0;
        end else begin
            shifted_s2 <= valid_s0;
            pix_valid  <= {pix_valid[7:3], pix_s2};
        end
    end

    assign pix_stage = {pix_valid[7:3], pix_s2};
    assign pix_s5    = pix_valid[5];
    assign pix_s6    = pix_valid[6];
    assign pix_s8    = pix_valid[8];

    // -----------------------------------------------------------------------
    // Pixel context (S3 to S8)
    // -----------------------------------------------------------------------

    wire [8:2][CONTEXT_BITS-1:0] context_stage;

    assign context_stage[2] = {xraw_s2, facet_s2, first_s2};

    for (genvar s = 3; s <= 8; s++) begin : g_context
        logic                    stage_clk;
        logic [CONTEXT_BITS-1:0] stage_reg;

        clock_gate u_context_gate (
            .clk         (clk),
            .enable      (pix_stage[s-1]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            stage_reg <= context_stage[s-1];
        end

        assign context_stage[s] = stage_reg;
    end

    assign {xraw_s6, facet_s6}           = context_stage[6][CONTEXT_BITS-1:1];
    assign {xraw_s8, facet_s8, first_s8} = context_stage[8];

    // -----------------------------------------------------------------------
    // Coefficient ROM
    // -----------------------------------------------------------------------

    logic [TAPS-1:0][COEF_BITS-1:0] coef_s2;

    // The generated table must match the tap count
    initial begin
        assert (scanrx_coef_pkg::TAPS == TAPS);
    end

    assign coef_s2 = scanrx_coef_pkg::coef_row(phase_s2);

    // -----------------------------------------------------------------------
    // Channel filters
    // -----------------------------------------------------------------------

    fir_channel u_fir_fsc (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid_s0   (valid_s0),
        .sample_s0  (samples_s0[11:0]),
        .shifted_s2 (shifted_s2),
        .pix_s2     (pix_s2),
        .pix_s3     (pix_valid[3]),
        .pix_s4     (pix_valid[4]),
        .pix_s5     (pix_valid[5]),
        .pix_s6     (pix_valid[6]),
        .pix_s7     (pix_valid[7]),
        .coef_s2    (coef_s2),
        .filt_s8    (filt_s8[11:0])
    );

    fir_channel u_fir_halo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid_s0   (valid_s0),
        .sample_s0  (samples_s0[23:12]),
        .shifted_s2 (shifted_s2),
        .pix_s2     (pix_s2),
        .pix_s3     (pix_valid[3]),
        .pix_s4     (pix_valid[4]),
        .pix_s5     (pix_valid[5]),
        .pix_s6     (pix_valid[6]),
        .pix_s7     (pix_valid[7]),
        .coef_s2    (coef_s2),
        .filt_s8    (filt_s8[23:12])
    );

    fir_channel u_fir_fl1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid_s0   (valid_s0),
        .sample_s0  (samples_s0[35:24]),
        .shifted_s2 (shifted_s2),
        .pix_s2     (pix_s2),
        .pix_s3     (pix_valid[3]),
        .pix_s4     (pix_valid[4]),
        .pix_s5     (pix_valid[5]),
        .pix_s6     (pix_valid[6]),
        .pix_s7     (pix_valid[7]),
        .coef_s2    (coef_s2),
        .filt_s8    (filt_s8[35:24])
    );

    fir_channel u_fir_fl2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid_s0   (valid_s0),
        .sample_s0  (samples_s0[47:36]),
        .shifted_s2 (shifted_s2),
        .pix_s2     (pix_s2),
        .pix_s3     (pix_valid[3]),
        .pix_s4     (pix_valid[4]),
        .pix_s5     (pix_valid[5]),
        .pix_s6     (pix_valid[6]),
        .pix_s7     (pix_valid[7]),
        .coef_s2    (coef_s2),
        .filt_s8    (filt_s8[47:36])
    );

endmodule
