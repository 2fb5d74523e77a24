// ===========================================================================
// adc_input.sv
// West-edge ADC input and facet output registers
// ===========================================================================

module adc_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        adc_valid,
    input  logic [11:0] adc_fsc,
    input  logic [11:0] adc_halo,
    input  logic [11:0] adc_fl1,
    input  logic [11:0] adc_fl2,
    input  logic        adc_sos,
    input  logic [3:0]  adc_sos_time,
    input  logic        sweep_busy,
    input  logic [2:0]  line_facet,
    output logic        valid_s0,
    output logic [47:0] samples_s0,
    output logic        sos_s0,
    output logic [3:0]  sos_time_s0,
    output logic [2:0]  adc_facet
);

    logic adc_valid_s0;

    // -----------------------------------------------------------------------
    // Control flops
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_valid_s0 <= 1'b0;
            adc_facet    <= 3'd0;
        end else begin
            adc_valid_s0 <= adc_valid;
            adc_facet    <= line_facet;
        end
    end

    // -----------------------------------------------------------------------
    // Sample flops
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        samples_s0  <= {adc_fl2, adc_fl1, adc_halo, adc_fsc};
        sos_s0      <= adc_sos;
        sos_time_s0 <= adc_sos_time;
    end

    // Samples are dropped after the pin flop so that the pins see no logic.
    assign valid_s0 = adc_valid_s0 & ~sweep_busy;

endmodule
