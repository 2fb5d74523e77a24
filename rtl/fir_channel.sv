// ===========================================================================
// fir_channel.sv
// Polyphase fractional-delay filter of one channel
// ===========================================================================

module fir_channel
    import scanrx_pkg::*;
(
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,
    input  logic                           valid_s0,
    input  logic [SAMPLE_BITS-1:0]         sample_s0,
    input  logic                           shifted_s2,
    input  logic                           pix_s2,
    input  logic                           pix_s3,
    input  logic                           pix_s4,
    input  logic                           pix_s5,
    input  logic                           pix_s6,
    input  logic                           pix_s7,
    input  logic [TAPS-1:0][COEF_BITS-1:0] coef_s2,
    output logic [SAMPLE_BITS-1:0]         filt_s8
);

    localparam int HALF_BITS    = 18;
    localparam int PRODUCT_BITS = 24;
    localparam int GROUPS       = (TAPS + 3) / 4;
    localparam int GROUP_BITS   = PRODUCT_BITS + 2;
    localparam int SUM_BITS     = PRODUCT_BITS + $clog2(TAPS);

    // A 6-bit half times a coefficient lies within 63 x 2048 in magnitude,
    // which the 18-bit product of the extended operands holds exactly.
    function automatic logic [HALF_BITS-1:0] half_product(input logic [5:0] half, input logic [COEF_BITS-1:0] coef);
        return {{(HALF_BITS - 6){1'b0}}, half} * {{(HALF_BITS - COEF_BITS){coef[COEF_BITS-1]}}, coef};
    endfunction

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    logic sample_clk;
    logic s3_clk;
    logic s4_clk;
    logic s5_clk;
    logic s6_clk;
    logic s7_clk;
    logic s8_clk;

    // The gate is held open during reset, so that a simulator that acts only
    // on a reset edge still clears the delay line.
    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (valid_s0 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (pix_s2),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (pix_s3),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (pix_s4),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    clock_gate u_s6_gate (
        .clk         (clk),
        .enable      (pix_s5),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    clock_gate u_s7_gate (
        .clk         (clk),
        .enable      (pix_s6),
        .test_enable (scan_en),
        .gated_clk   (s7_clk)
    );

    clock_gate u_s8_gate (
        .clk         (clk),
        .enable      (pix_s7),
        .test_enable (scan_en),
        .gated_clk   (s8_clk)
    );

    // -----------------------------------------------------------------------
    // Delay line (S1)
    // -----------------------------------------------------------------------

    logic [TAPS:0][SAMPLE_BITS-1:0] delay_line;

    // The delay line is reset because samples before the first one after
    // the clear sweep must read as 0.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_line <= '0;
        end else begin
            delay_line <= {delay_line[TAPS-1:0], sample_s0};
        end
    end

    // -----------------------------------------------------------------------
    // Window and coefficients (S3)
    // -----------------------------------------------------------------------

    logic [TAPS-1:0][SAMPLE_BITS-1:0] window_s3;
    logic [TAPS-1:0][COEF_BITS-1:0]   coef_s3;

    // A shift at the S2 edge has moved the strobe sample to tap 1.
    always_ff @(posedge s3_clk) begin
        window_s3 <= shifted_s2 ? delay_line[TAPS:1] : delay_line[TAPS-1:0];
        coef_s3   <= coef_s2;
    end

    // -----------------------------------------------------------------------
    // Multipliers (S4, S5)
    // -----------------------------------------------------------------------

    logic [PRODUCT_BITS-1:0] product_s5 [TAPS];

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic [HALF_BITS-1:0]    low_s4;
        logic [HALF_BITS-1:0]    high_s4;
        logic [PRODUCT_BITS-1:0] product_reg;

        always_ff @(posedge s4_clk) begin
            low_s4  <= half_product(window_s3[k][5:0], coef_s3[k]);
            high_s4 <= half_product(window_s3[k][11:6], coef_s3[k]);
        end

        always_ff @(posedge s5_clk) begin
            product_reg <= {high_s4, 6'd0} + {{(PRODUCT_BITS - HALF_BITS){low_s4[HALF_BITS-1]}}, low_s4};
        end

        assign product_s5[k] = product_reg;
    end

    // -----------------------------------------------------------------------
    // Adder tree (S6, S7)
    // -----------------------------------------------------------------------

    logic [SUM_BITS-1:0] group_total [GROUPS+1];
    logic [SUM_BITS-1:0] sum_s7;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [GROUP_BITS-1:0] group_part [5];
        logic [GROUP_BITS-1:0] group_reg;

        assign group_part[0] = '0;

        for (genvar j = 0; j < 4; j++) begin : g_member
            if (4 * g + j < TAPS) begin : g_used
                assign group_part[j+1] = group_part[j] + {{(GROUP_BITS - PRODUCT_BITS){product_s5[4*g+j][PRODUCT_BITS-1]}}, product_s5[4*g+j]};
            end else begin : g_empty
                assign group_part[j+1] = group_part[j];
            end
        end

        always_ff @(posedge s6_clk) begin
            group_reg <= group_part[4];
        end

        assign group_total[g+1] = group_total[g] + {{(SUM_BITS - GROUP_BITS){group_reg[GROUP_BITS-1]}}, group_reg};
    end

    assign group_total[0] = '0;

    always_ff @(posedge s7_clk) begin
        sum_s7 <= group_total[GROUPS];
    end

    // -----------------------------------------------------------------------
    // Round and saturate (S8)
    // -----------------------------------------------------------------------

    // A negative sum never rounds above 0, which lets its sign select 0
    logic [SUM_BITS-1:0] rounded;

    assign rounded = sum_s7 + SUM_BITS'(512);

    always_ff @(posedge s8_clk) begin
        if (sum_s7[SUM_BITS-1]) begin
            filt_s8 <= '0;
        end else if (rounded[SUM_BITS-1:22] != '0) begin
            filt_s8 <= '1;
        end else begin
            filt_s8 <= rounded[21:10];
        end
    end

endmodule
