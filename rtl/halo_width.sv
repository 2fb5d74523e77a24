// ============================================================================
// halo_width.sv
// Halo run length and width over four lines
// ============================================================================

module halo_width (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_s11,
    input  logic        first_s11,
    input  logic [11:0] halo_s11,
    input  logic [11:0] threshold,
    input  logic [10:0] prev_run1,
    input  logic [10:0] prev_run2,
    input  logic [10:0] prev_run3,
    output logic [10:0] run_new,
    output logic        pix_s12,
    output logic [10:0] width_s12
);

    logic [10:0] run_s12;
    logic [10:0] run_before;
    logic        not_less_01;
    logic        not_less_02;
    logic        not_less_03;
    logic        not_less_12;
    logic        not_less_13;
    logic        not_less_23;
    logic [3:0]  largest;
    logic [10:0] width_next;

    // ------------------------------------------------------------------------
    // Run length
    // ------------------------------------------------------------------------

    assign run_before = first_s11 ? 11'd0 : run_s12;
    assign run_new    = (halo_s11 > threshold) ? run_before + 11'd1 : 11'd0;

    // ------------------------------------------------------------------------
    // Width
    // ------------------------------------------------------------------------

    // Pairwise compares, ties to the lower index
    assign not_less_01 = run_new >= prev_run1;
    assign not_less_02 = run_new >= prev_run2;
    assign not_less_03 = run_new >= prev_run3;
    assign not_less_12 = prev_run1 >= prev_run2;
    assign not_less_13 = prev_run1 >= prev_run3;
    assign not_less_23 = prev_run2 >= prev_run3;

    assign largest[0] = not_less_01 & not_less_02 & not_less_03;
    assign largest[1] = ~not_less_01 & not_less_12 & not_less_13;
    assign largest[2] = ~not_less_02 & ~not_less_12 & not_less_23;
    assign largest[3] = ~not_less_03 & ~not_less_13 & ~not_less_23;

    assign width_next = (run_new & {11{largest[0]}})
                      | (prev_run1 & {11{largest[1]}})
                      | (prev_run2 & {11{largest[2]}})
                      | (prev_run3 & {11{largest[3]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pix_s12 <= 1'b0;
        else
            pix_s12 <= pix_s11;
    end

    always_ff @(posedge clk) begin
        if (pix_s11) begin
            run_s12   <= run_new;
            width_s12 <= width_next;
        end
    end

endmodule
