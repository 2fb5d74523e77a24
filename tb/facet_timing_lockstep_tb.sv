// ===========================================================================
// facet_timing_lockstep_tb.sv
// Random starts and register writes for the lockstep pair
// ===========================================================================

`timescale 1ns / 1ps

module facet_timing_lockstep_tb;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    localparam realtime CORE_HALF      = 4.3475;
    localparam int      SEGMENT        = 20000;
    localparam int      RESET_MIN      = 19;
    localparam int      RESET_MAX      = 40;
    localparam int      PERIOD_MIN     = 1280;
    localparam int      PERIOD_MAX     = 4095;
    localparam int      RESET_CHANCE   = 80000;

    localparam logic [11:0] ADDR_FACET      = 12'h00C;
    localparam logic [11:0] ADDR_LINE_COUNT = 12'h014;
    localparam logic [11:0] ADDR_PERIOD     = 12'h020;
    localparam logic [11:0] ADDR_INCREMENT  = 12'h040;

    int unsigned seed;
    int unsigned state;
    int unsigned cycles;

    // -----------------------------------------------------------------------
    // Pair
    // -----------------------------------------------------------------------

    logic        clk          = 1'b0;
    logic        rst_n        = 1'b0;
    logic        scan_en      = 1'b0;
    logic        valid_s0     = 1'b0;
    logic        sos_s0       = 1'b0;
    logic [3:0]  sos_time_s0  = '0;
    logic        sweep_busy   = 1'b0;
    logic [31:0] reg_wdata    = '0;
    logic [3:0]  loop_shift   = 4'd4;
    logic        status_clear = 1'b0;
    logic        reg_valid    = 1'b0;
    logic        reg_write    = 1'b0;
    logic [11:0] reg_addr     = '0;

    logic        pix_s2;
    logic [4:0]  phase_s2;
    logic [9:0]  xraw_s2;
    logic [2:0]  facet_s2;
    logic        first_s2;
    logic [2:0]  line_facet;
    logic        reg_hit;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic [7:0]  missed_count;
    logic [7:0]  rejected_count;

    facet_timing u_current (.*);

    facet_timing_lockstep u_lockstep (.*);

    always #(CORE_HALF) clk = ~clk;

    // -----------------------------------------------------------------------
    // Stimulus state
    // -----------------------------------------------------------------------

    // Facet f passes the sensor every spin[f] valid samples. A line ends at
    // spin[f] plus a little jitter, or early, late, doubled or missing in
    // the special cases, whose rates change from segment to segment.
    typedef enum int {EDGE_NONE, EDGE_HALF, EDGE_TIMEOUT} edge_t;

    int    spin [8];
    int    facet          = 0;
    int    since_start    = 0;
    int    line_end       = 0;
    int    doubled_at     = -1;
    bit    skipped        = 1'b0;
    edge_t edge_case      = EDGE_NONE;
    int    edge_offset    = 0;
    int    elapsed_next   = 0;
    int    valid_percent  = 100;
    int    access_chance  = 200;
    int    special_chance = 8;
    int    write_percent  = 50;
    int    reset_left     = 0;

    int unsigned starts_sent   = 0;
    int unsigned doubles_sent  = 0;
    int unsigned misses_sent   = 0;
    int unsigned edges_sent    = 0;
    int unsigned halves_sent   = 0;
    int unsigned period_writes = 0;
    int unsigned period_above  = 0;
    int unsigned facet_writes  = 0;
    int unsigned other_writes  = 0;
    int unsigned reads         = 0;
    int unsigned same_cycle    = 0;

    function automatic int pick(input int low, input int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(input int one_in);
        return ($urandom % one_in) == 0;
    endfunction

    // Next line's length in valid samples, with its special case. Two cases
    // aim at the edges of the start and timeout tests. They read the frozen
    // copy's elapsed count and limits, because the stimulus's own count
    // drifts from the design's after a rejected or missed start.
    task automatic plan_line();
        since_start = 0;
        doubled_at  = -1;
        skipped     = 1'b0;
        edge_case   = EDGE_NONE;
        line_end    = spin[facet] + pick(-3, 3);
        if (chance(special_chance)) begin
            case (pick(0, 9))
                0: begin
                    doubled_at = pick(1, spin[facet] / 2 - 1);
                    doubles_sent++;
                end
                1, 2, 3: begin
                    edge_case   = EDGE_HALF;
                    edge_offset = pick(-2, 1);
                end
                4: begin
                    skipped = 1'b1;
                    misses_sent++;
                end
                5, 6: begin
                    edge_case   = EDGE_TIMEOUT;
                    edge_offset = pick(-1, 1);
                    line_end    = 3 * spin[facet];
                end
                7: line_end = pick(spin[facet] / 2, spin[facet]);
                8: line_end = pick(spin[facet], 2 * spin[facet]);
                default: line_end = pick(PERIOD_MIN / 4, 5000);
            endcase
        end
    endtask

    task automatic new_segment();
        valid_percent  = pick(0, 3) == 0 ? pick(30, 99) : 100;
        access_chance  = pick(0, 2) == 0 ? 5000 : pick(20, 400);
        special_chance = pick(2, 6);
        write_percent  = pick(10, 90);
        loop_shift     = 4'(pick(0, 15));
        if (chance(2))
            spin[pick(0, 7)] = pick(PERIOD_MIN, PERIOD_MAX);
    endtask

    // -----------------------------------------------------------------------
    // Register port
    // -----------------------------------------------------------------------

    // The address and data change every cycle, because the read data and
    // the hit and error outputs follow them whether or not reg_valid is set.
    task automatic drive_register(input bit forced);
        int kind;
        kind      = pick(0, 9);
        reg_wdata = $urandom;
        reg_write = ($urandom % 100) < write_percent;
        case (kind)
            0, 1, 2: begin
                reg_addr = ADDR_PERIOD + 12'(4 * pick(0, 7));
                // Mostly inside the clamp range, sometimes below it
                if (chance(4))
                    reg_wdata[19:0] = 20'(pick(0, 20'h4FFFF));
                else
                    reg_wdata[19:0] = 20'(pick(20'h50000, 20'hFFFFF));
                // Bits 31:20 are cleared in three writes of four, because
                // any of them set clamps the period to 0xFFFFF.
                if (!chance(4))
                    reg_wdata[31:20] = '0;
            end
            3, 4:    reg_addr = ADDR_FACET;
            5:       reg_addr = ADDR_LINE_COUNT;
            6:       reg_addr = ADDR_INCREMENT + 12'(4 * pick(0, 7));
            7:       reg_addr = 12'(pick(12'h020, 12'h05F));
            default: reg_addr = 12'($urandom);
        endcase
        reg_valid = forced || chance(access_chance);
        if (reg_valid) begin
            if (!reg_write)
                reads++;
            else if (reg_addr[11:5] == 7'd1 && reg_addr[1:0] == 2'd0) begin
                period_writes++;
                if (reg_wdata[31:20] != '0)
                    period_above++;
            end else if (reg_addr == ADDR_FACET) begin
                facet_writes++;
            end else begin
                other_writes++;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 400000;
        state = seed;
        void'($urandom(state));
        foreach (spin[f])
            spin[f] = pick(PERIOD_MIN, PERIOD_MAX);
        new_segment();
        plan_line();
        reset_left = pick(RESET_MIN, RESET_MAX);

        for (int n = 0; n < cycles; n++) begin
            @(posedge clk);
            #1;

            // Reset, at power-up and now and then in mid-traffic
            if (reset_left == 0 && chance(RESET_CHANCE))
                reset_left = pick(RESET_MIN, RESET_MAX);
            rst_n = reset_left == 0;
            if (reset_left > 0)
                reset_left--;

            if (n % SEGMENT == 0 && n != 0)
                new_segment();

            // Samples and starts of scan
            valid_s0    = ($urandom % 100) < valid_percent;
            sos_time_s0 = 4'($urandom);
            sos_s0      = !valid_s0 && chance(16);
            sweep_busy  = chance(50);
            if (valid_s0) begin
                since_start++;
                elapsed_next = int'(u_lockstep.u_frozen.elapsed) + 1;
                if (since_start == doubled_at ||
                    edge_case == EDGE_HALF && elapsed_next == int'(u_lockstep.u_frozen.ref_whole[11:1]) + edge_offset) begin
                    sos_s0 = 1'b1;
                    if (edge_case == EDGE_HALF)
                        halves_sent++;
                    edge_case = EDGE_NONE;
                end else if (edge_case == EDGE_TIMEOUT &&
                             elapsed_next == int'(u_lockstep.u_frozen.timeout_limit) + edge_offset) begin
                    sos_s0 = 1'b1;
                    starts_sent++;
                    edges_sent++;
                    facet = (facet + 1) % 8;
                    plan_line();
                end else if (since_start >= line_end) begin
                    sos_s0 = !skipped;
                    if (sos_s0)
                        starts_sent++;
                    facet = (facet + 1) % 8;
                    plan_line();
                end
            end

            status_clear = chance(40000);
            drive_register(valid_s0 && sos_s0 && chance(8));
            if (valid_s0 && sos_s0 && reg_valid && reg_write)
                same_cycle++;
        end

        @(negedge clk);
        $display("lockstep: seed %0d, %0d starts (%0d at the timeout limit), %0d doubled (%0d at half a period), %0d missed, %0d PERIOD writes (%0d above the range), %0d FACET writes, %0d other writes, %0d reads, %0d writes in a start's cycle",
                 seed, starts_sent, edges_sent, doubles_sent + halves_sent, halves_sent, misses_sent, period_writes, period_above, facet_writes, other_writes, reads, same_cycle);
        $display("lockstep: seed %0d, missed count %0d and rejected count %0d at the end",
                 seed, missed_count, rejected_count);
        $finish;
    end

endmodule
