// ============================================================================
// line_buffer.sv
// Three previous lines, slot rotation and clear sweep
// ============================================================================

module line_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_s9,
    input  logic [9:0]  xc_s9,
    input  logic        revisit_s9,
    input  logic        first_s9,
    input  logic        pix_s11,
    input  logic        first_s11,
    input  logic [9:0]  xc_s11,
    input  logic [10:0] run_new,
    output logic [10:0] prev_run1,
    output logic [10:0] prev_run2,
    output logic [10:0] prev_run3,
    output logic [6:0]  line7_s11,
    output logic        sweep_busy,
    output logic        overflow
);

    localparam int SLOTS = 3;

    logic [8:0]  sweep_addr;

    logic [1:0]  slot_s9;
    logic [1:0]  slot_s10;
    logic [1:0]  slot_s11;
    logic        pix_s10;
    logic        first_s10;
    logic        line_clk;
    logic [31:0] line_s11;

    logic [SLOTS-1:0] slot_read_s9;
    logic [SLOTS-1:0] slot_write_s11;
    logic [SLOTS-1:0] slot_close;
    logic [10:0]      slot_run [SLOTS];
    logic [SLOTS-1:0] slot_dropped;

    // ------------------------------------------------------------------------
    // Clear sweep
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 9'd0;
        end else if (sweep_busy) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (&sweep_addr)
                sweep_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot of line n, n mod 3
    // ------------------------------------------------------------------------

    // The slot registers reset to 2 so that line 0 is written into slot 0.
    always_comb begin
        slot_s9 = slot_s10;
        if (first_s9)
            slot_s9 = (slot_s10 == 2'd2) ? 2'd0 : slot_s10 + 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_s10 <= 2'd2;
            slot_s11 <= 2'd2;
            pix_s10  <= 1'b0;
        end else begin
            if (pix_s9)
                slot_s10 <= slot_s9;
            if (pix_s10)
                slot_s11 <= slot_s10;
            pix_s10 <= pix_s9;
        end
    end

    always_ff @(posedge clk) begin
        if (pix_s9)
            first_s10 <= first_s9;
    end

    // ------------------------------------------------------------------------
    // Line number at S11
    // ------------------------------------------------------------------------

    // The gate also opens during reset, so that simulation applies the reset
    // even when rst_n has no falling edge.
    clock_gate u_gate_line (
        .clk         (clk),
        .enable      ((pix_s10 & first_s10) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n)
            line_s11 <= 32'hFFFF_FFFF;
        else
            line_s11 <= line_s11 + 32'd1;
    end

    assign line7_s11 = line_s11[6:0];

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    // A line entering S11 closes the slot of the line before it, which from
    // then on is read as line n - 1.
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        assign slot_read_s9[k]   = pix_s9 & ~(revisit_s9 & (slot_s9 == k));
        assign slot_write_s11[k] = pix_s11 & (slot_s11 == k);
        assign slot_close[k]     = pix_s10 & first_s10 & (slot_s11 == k);
    end

    line_slot u_slot0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sweep_busy   (sweep_busy),
        .sweep_addr   (sweep_addr),
        .read_s9      (slot_read_s9[0]),
        .xc_s9        (xc_s9),
        .write_s11    (slot_write_s11[0]),
        .first_s11    (first_s11),
        .xc_s11       (xc_s11),
        .line_s11     (line_s11),
        .close_line   (slot_close[0]),
        .run_new      (run_new),
        .run_s11      (slot_run[0]),
        .dropped      (slot_dropped[0])
    );

    line_slot u_slot1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sweep_busy   (sweep_busy),
        .sweep_addr   (sweep_addr),
        .read_s9      (slot_read_s9[1]),
        .xc_s9        (xc_s9),
        .write_s11    (slot_write_s11[1]),
        .first_s11    (first_s11),
        .xc_s11       (xc_s11),
        .line_s11     (line_s11),
        .close_line   (slot_close[1]),
        .run_new      (run_new),
        .run_s11      (slot_run[1]),
        .dropped      (slot_dropped[1])
    );

    line_slot u_slot2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sweep_busy   (sweep_busy),
        .sweep_addr   (sweep_addr),
        .read_s9      (slot_read_s9[2]),
        .xc_s9        (xc_s9),
        .write_s11    (slot_write_s11[2]),
        .first_s11    (first_s11),
        .xc_s11       (xc_s11),
        .line_s11     (line_s11),
        .close_line   (slot_close[2]),
        .run_new      (run_new),
        .run_s11      (slot_run[2]),
        .dropped      (slot_dropped[2])
    );

    // ------------------------------------------------------------------------
    // Runs of lines n - 1, n - 2, n - 3
    // ------------------------------------------------------------------------

    always_comb begin
        case (slot_s11)
            2'd0: begin
                prev_run1 = slot_run[2];
                prev_run2 = slot_run[1];
                prev_run3 = slot_run[0];
            end
            2'd1: begin
                prev_run1 = slot_run[0];
                prev_run2 = slot_run[2];
                prev_run3 = slot_run[1];
            end
            default: begin
                prev_run1 = slot_run[1];
                prev_run2 = slot_run[0];
                prev_run3 = slot_run[2];
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Overflow pulse
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overflow <= 1'b0;
        else
            overflow <= |slot_dropped;
    end

endmodule
