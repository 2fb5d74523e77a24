// ============================================================================
// line_slot.sv
// One line slot: two banks, queues and read check
// ============================================================================

module line_slot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sweep_busy,
    input  logic [8:0]  sweep_addr,
    input  logic        read_s9,
    input  logic [9:0]  xc_s9,
    input  logic        write_s11,
    input  logic        first_s11,
    input  logic [9:0]  xc_s11,
    input  logic [31:0] line_s11,
    input  logic        close_line,
    input  logic [10:0] run_new,
    output logic [10:0] run_s11,
    output logic        dropped
);

    localparam logic [63:0] WORD_MASK = {20'h00000, 44'hFFF_FFFF_FFFF};

    logic        read_even_s9;
    logic        read_odd_s9;
    logic        read_even_s10;
    logic        read_odd_s10;
    logic        read_s10;
    logic        read_even_s11;
    logic        read_odd_s11;
    logic [9:0]  xc_s10;

    logic        writer_clk;
    logic [31:0] writer_line;

    logic        push_even;
    logic        push_odd;
    logic        pop_even;
    logic        pop_odd;
    logic        head_valid_even;
    logic        head_valid_odd;
    logic [8:0]  head_addr_even;
    logic [8:0]  head_addr_odd;
    logic [10:0] head_run_even;
    logic [10:0] head_run_odd;
    logic        find_hit_even;
    logic        find_hit_odd;
    logic [10:0] find_run_even;
    logic [10:0] find_run_odd;
    logic        dropped_even;
    logic        dropped_odd;

    logic        enable_even;
    logic        enable_odd;
    logic [8:0]  addr_even;
    logic [8:0]  addr_odd;
    logic [63:0] wdata_even;
    logic [63:0] wdata_odd;
    logic [63:0] rdata_even;
    logic [63:0] rdata_odd;

    logic        ahead_hit;
    logic        queue_hit;
    logic [10:0] queue_run;
    logic        bypass_hit;
    logic [10:0] bypass_run;

    logic        capture_even_clk;
    logic        capture_odd_clk;

    logic [43:0] stored_even_s11;
    logic [43:0] stored_odd_s11;
    logic        expected_clk;
    logic [31:0] expected_line;
    logic        even_match;
    logic        odd_match;
    logic        present;
    logic [10:0] word_run;

    // ------------------------------------------------------------------------
    // Read request at S9
    // ------------------------------------------------------------------------

    assign read_even_s9 = read_s9 & ~xc_s9[0];
    assign read_odd_s9  = read_s9 & xc_s9[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_even_s10 <= 1'b0;
            read_odd_s10  <= 1'b0;
            read_even_s11 <= 1'b0;
            read_odd_s11  <= 1'b0;
        end else begin
            read_even_s10 <= read_even_s9;
            read_odd_s10  <= read_odd_s9;
            read_even_s11 <= read_even_s10;
            read_odd_s11  <= read_odd_s10;
        end
    end

    assign read_s10 = read_even_s10 | read_odd_s10;

    always_ff @(posedge clk) begin
        if (read_s9)
            xc_s10 <= xc_s9;
    end

    // ------------------------------------------------------------------------
    // Write queues
    // ------------------------------------------------------------------------

    assign push_even = write_s11 & ~xc_s11[0];
    assign push_odd  = write_s11 & xc_s11[0];
    assign pop_even  = head_valid_even & ~read_even_s9;
    assign pop_odd   = head_valid_odd & ~read_odd_s9;

    bank_queue u_queue_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push_even),
        .push_addr  (xc_s11[9:1]),
        .push_run   (run_new),
        .pop        (pop_even),
        .head_valid (head_valid_even),
        .head_addr  (head_addr_even),
        .head_run   (head_run_even),
        .find_addr  (xc_s10[9:1]),
        .find_hit   (find_hit_even),
        .find_run   (find_run_even),
        .dropped    (dropped_even)
    );

    bank_queue u_queue_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push_odd),
        .push_addr  (xc_s11[9:1]),
        .push_run   (run_new),
        .pop        (pop_odd),
        .head_valid (head_valid_odd),
        .head_addr  (head_addr_odd),
        .head_run   (head_run_odd),
        .find_addr  (xc_s10[9:1]),
        .find_hit   (find_hit_odd),
        .find_run   (find_run_odd),
        .dropped    (dropped_odd)
    );

    assign dropped = dropped_even | dropped_odd;

    // Queue entries keep no line number. Every queued word belongs to the
    // line that last wrote this slot, because a queue drains within a few
    // pixels and the next writer of a slot comes three lines later.
    clock_gate u_gate_writer (
        .clk         (clk),
        .enable      (write_s11 & first_s11),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    always_ff @(posedge writer_clk) begin
        writer_line <= line_s11;
    end

    // ------------------------------------------------------------------------
    // Bank access: read, then queue head, then sweep
    // ------------------------------------------------------------------------

    // The valid bit written is the queue's head_valid, so a sweep write
    // (queue empty) stores valid = 0 without a separate data path.
    assign enable_even = read_even_s9 | head_valid_even | sweep_busy;
    assign enable_odd  = read_odd_s9 | head_valid_odd | sweep_busy;
    assign addr_even   = read_even_s9 ? xc_s9[9:1] : (head_valid_even ? head_addr_even : sweep_addr);
    assign addr_odd    = read_odd_s9 ? xc_s9[9:1] : (head_valid_odd ? head_addr_odd : sweep_addr);
    assign wdata_even  = {20'h00000, head_valid_even, writer_line, head_run_even};
    assign wdata_odd   = {20'h00000, head_valid_odd, writer_line, head_run_odd};

    sram_512x64 u_bank_even (
        .clk    (clk),
        .enable (enable_even),
        .write  (~read_even_s9),
        .addr   (addr_even),
        .wdata  (wdata_even),
        .wmask  (WORD_MASK),
        .rdata  (rdata_even)
    );

    sram_512x64 u_bank_odd (
        .clk    (clk),
        .enable (enable_odd),
        .write  (~read_odd_s9),
        .addr   (addr_odd),
        .wdata  (wdata_odd),
        .wmask  (WORD_MASK),
        .rdata  (rdata_odd)
    );

    // ------------------------------------------------------------------------
    // Bypass of words not yet in the bank
    // ------------------------------------------------------------------------

    // Searched at S10, when the queue holds exactly the words that missed the
    // read edge, and the word entering at the next edge is still at S11.
    assign ahead_hit = write_s11 & (xc_s11 == xc_s10);
    assign queue_hit = xc_s10[0] ? find_hit_odd : find_hit_even;
    assign queue_run = xc_s10[0] ? find_run_odd : find_run_even;

    always_ff @(posedge clk) begin
        if (read_s10) begin
            bypass_hit <= ahead_hit | queue_hit;
            bypass_run <= ahead_hit ? run_new : queue_run;
        end
    end

    // ------------------------------------------------------------------------
    // Read capture at S11
    // ------------------------------------------------------------------------

    clock_gate u_gate_even (
        .clk         (clk),
        .enable      (read_even_s10),
        .test_enable (scan_en),
        .gated_clk   (capture_even_clk)
    );

    clock_gate u_gate_odd (
        .clk         (clk),
        .enable      (read_odd_s10),
        .test_enable (scan_en),
        .gated_clk   (capture_odd_clk)
    );

    always_ff @(posedge capture_even_clk) begin
        stored_even_s11 <= rdata_even[43:0];
    end

    always_ff @(posedge capture_odd_clk) begin
        stored_odd_s11 <= rdata_odd[43:0];
    end

    // ------------------------------------------------------------------------
    // Tag check
    // ------------------------------------------------------------------------

    // The three lines after the one written here read this slot as lines
    // n - 1, n - 2 and n - 3, so the expected line is loaded once, when the
    // writing line ends, and the compare starts from flops.
    clock_gate u_gate_expected (
        .clk         (clk),
        .enable      (close_line),
        .test_enable (scan_en),
        .gated_clk   (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
        expected_line <= line_s11;
    end

    // Both banks are compared in parallel. A word still in flight or queued
    // can only belong to line n - 1, so a bypass hit needs no compare.
    assign even_match = stored_even_s11[43] & (stored_even_s11[42:11] == expected_line);
    assign odd_match  = stored_odd_s11[43] & (stored_odd_s11[42:11] == expected_line);

    always_comb begin
        if (bypass_hit) begin
            present  = 1'b1;
            word_run = bypass_run;
        end else if (read_odd_s11) begin
            present  = odd_match;
            word_run = stored_odd_s11[10:0];
        end else begin
            present  = even_match;
            word_run = stored_even_s11[10:0];
        end
    end

    assign run_s11 = word_run & {11{(read_even_s11 | read_odd_s11) & present}};

endmodule
