// ============================================================================
// ratio_divider.sv
// F1 / (F1 + F2) as an 8-bit fraction
// ============================================================================

module ratio_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_s11,
    input  logic [11:0] fl1_s11,
    input  logic [12:0] sum_s11,
    output logic        pix_s15,
    output logic [7:0]  ratio_s15
);

    logic        pix_s12;
    logic        pix_s13;
    logic        pix_s14;
    logic        clk_s12;
    logic        clk_s13;
    logic        clk_s14;
    logic        clk_s15;

    logic [13:0] step_7;
    logic [14:0] steps_6_5;
    logic [14:0] steps_4_3;
    logic [14:0] steps_2_1;
    logic [13:0] step_0;

    logic [12:0] rest_s12;
    logic [12:0] rest_s13;
    logic [12:0] rest_s14;
    logic [12:0] rest_s15;
    logic [12:0] divisor_s12;
    logic [12:0] divisor_s13;
    logic [12:0] divisor_s14;
    logic [12:0] divisor_s15;
    logic        quotient_s12;
    logic [2:0]  quotient_s13;
    logic [4:0]  quotient_s14;
    logic [6:0]  quotient_s15;

    // ------------------------------------------------------------------------
    // Restoring steps
    // ------------------------------------------------------------------------

    // The remainder is allowed to equal the divisor. With F2 = 0 every bit
    // then comes out 1, which is the clamp of 256 to 255, so bit 8 and the
    // clamp need no logic of their own.
    function automatic logic [13:0] divide_step(input logic [12:0] remainder, input logic [12:0] divisor);
        logic [14:0] trial;
        trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};
        if (trial[14])
            divide_step = {1'b0, remainder[11:0], 1'b0};
        else
            divide_step = {1'b1, trial[12:0]};
    endfunction

    // Two steps at once. The second trial is formed for both outcomes of
    // the first (4r - D and 4r - 3D), so only one carry chain is in series.
    function automatic logic [14:0] divide_pair(input logic [12:0] remainder, input logic [12:0] divisor);
        logic [15:0] trial_one;
        logic [15:0] trial_low;
        logic [15:0] trial_high;
        logic        bit_one;
        logic        bit_two;
        trial_one  = {2'b00, remainder, 1'b0} - {3'b000, divisor};
        trial_low  = {1'b0, remainder, 2'b00} - {3'b000, divisor};
        trial_high = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0} - {3'b000, divisor};
        bit_one    = ~trial_one[15];
        bit_two    = bit_one ? ~trial_high[15] : ~trial_low[15];
        case ({bit_one, bit_two})
            2'b00:   divide_pair = {2'b00, remainder[10:0], 2'b00};
            2'b01:   divide_pair = {2'b01, trial_low[12:0]};
            2'b10:   divide_pair = {2'b10, trial_one[11:0], 1'b0};
            default: divide_pair = {2'b11, trial_high[12:0]};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_s12 <= 1'b0;
            pix_s13 <= 1'b0;
            pix_s14 <= 1'b0;
            pix_s15 <= 1'b0;
        end else begin
            pix_s12 <= pix_s11;
            pix_s13 <= pix_s12;
            pix_s14 <= pix_s13;
            pix_s15 <= pix_s14;
        end
    end

    // ------------------------------------------------------------------------
    // S12: bit 7
    // ------------------------------------------------------------------------

    assign step_7 = divide_step({1'b0, fl1_s11}, sum_s11);

    clock_gate u_gate_s12 (
        .clk         (clk),
        .enable      (pix_s11),
        .test_enable (scan_en),
        .gated_clk   (clk_s12)
    );

    always_ff @(posedge clk_s12) begin
        rest_s12     <= step_7[12:0];
        divisor_s12  <= sum_s11;
        quotient_s12 <= step_7[13];
    end

    // ------------------------------------------------------------------------
    // S13: bits 6 and 5
    // ------------------------------------------------------------------------

    assign steps_6_5 = divide_pair(rest_s12, divisor_s12);

    clock_gate u_gate_s13 (
        .clk         (clk),
        .enable      (pix_s12),
        .test_enable (scan_en),
        .gated_clk   (clk_s13)
    );

    always_ff @(posedge clk_s13) begin
        rest_s13     <= steps_6_5[12:0];
        divisor_s13  <= divisor_s12;
        quotient_s13 <= {quotient_s12, steps_6_5[14:13]};
    end

    // ------------------------------------------------------------------------
    // S14: bits 4 and 3
    // ------------------------------------------------------------------------

    assign steps_4_3 = divide_pair(rest_s13, divisor_s13);

    clock_gate u_gate_s14 (
        .clk         (clk),
        .enable      (pix_s13),
        .test_enable (scan_en),
        .gated_clk   (clk_s14)
    );

    always_ff @(posedge clk_s14) begin
        rest_s14     <= steps_4_3[12:0];
        divisor_s14  <= divisor_s13;
        quotient_s14 <= {quotient_s13, steps_4_3[14:13]};
    end

    // ------------------------------------------------------------------------
    // S15: bits 2 and 1
    // ------------------------------------------------------------------------

    assign steps_2_1 = divide_pair(rest_s14, divisor_s14);

    clock_gate u_gate_s15 (
        .clk         (clk),
        .enable      (pix_s14),
        .test_enable (scan_en),
        .gated_clk   (clk_s15)
    );

    always_ff @(posedge clk_s15) begin
        rest_s15     <= steps_2_1[12:0];
        divisor_s15  <= divisor_s14;
        quotient_s15 <= {quotient_s14, steps_2_1[14:13]};
    end

    // ------------------------------------------------------------------------
    // Bit 0 and the zero rule
    // ------------------------------------------------------------------------

    assign step_0    = divide_step(rest_s15, divisor_s15);
    assign ratio_s15 = {quotient_s15, step_0[13]} & {8{|divisor_s15}};

endmodule
