// ===========================================================================
// facet_timing.sv
// Facet period loop, pixel accumulator and filter phase
// ===========================================================================

module facet_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid_s0,
    input  logic        sos_s0,
    input  logic [3:0]  sos_time_s0,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        sweep_busy,
    input  logic [31:0] reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]  loop_shift,
    input  logic        status_clear,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    output logic        pix_s2,
    output logic [4:0]  phase_s2,
    output logic [9:0]  xraw_s2,
    output logic [2:0]  facet_s2,
    output logic        first_s2,
    output logic [2:0]  line_facet,
    output logic        reg_hit,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic [7:0]  missed_count,
    output logic [7:0]  rejected_count
);

    localparam logic [19:0] PERIOD_MIN       = 20'h50000;
    localparam logic [19:0] PERIOD_MAX       = 20'hFFFFF;
    localparam logic [19:0] PERIOD_RESET     = 20'h80000;
    localparam logic [21:0] INC_RESET        = 22'h200000;
    localparam logic [19:0] DIVIDEND_TOP     = 20'h40000;
    localparam logic [3:0]  DIVIDER_LAST     = 4'd10;
    localparam logic [9:0]  XRAW_BEFORE_LAST = 10'd1022;

    // Samples per pixel is P[19:4] / 2^14 and the fraction is f[21:10] / 2^12,
    // which makes floor(32 x d) the product shifted down by 21.
    localparam int PHASE_SHIFT = 21;

    function automatic logic [19:0] clamp_period(input logic [24:0] value);
        if (value[24:20] != 5'd0) begin
            return PERIOD_MAX;
        end
        if (value[19:0] < PERIOD_MIN) begin
            return PERIOD_MIN;
        end
        return value[19:0];
    endfunction

    // Restoring step. The partial remainder stays below the divisor, which
    // keeps it within 20 bits.
    function automatic logic [20:0] divide_step(input logic [19:0] partial, input logic [19:0] divisor);
        logic [20:0] doubled;
        logic [21:0] difference;
        doubled    = {partial, 1'b0};
        difference = {1'b0, doubled} - {2'b00, divisor};
        if (difference[21]) begin
            return {1'b0, doubled[19:0]};
        end
        return {1'b1, difference[19:0]};
    endfunction

    // Gates of registers with a reset value are held open during reset, so
    // that a simulator that acts only on a reset edge still applies it.
    logic in_reset;

    assign in_reset = ~rst_n;

    // -----------------------------------------------------------------------
    // Register port
    // -----------------------------------------------------------------------

    logic       facet_hit;
    logic       count_hit;
    logic       period_hit;
    logic       inc_hit;
    logic [2:0] reg_facet;
    logic       facet_write;
    logic       period_write;

    // Address decode
    assign facet_hit  = reg_addr == 12'h00C;
    assign count_hit  = reg_addr == 12'h014;
    assign period_hit = reg_addr[11:5] == 7'd1 && reg_addr[1:0] == 2'd0;
    assign inc_hit    = reg_addr[11:5] == 7'd2 && reg_addr[1:0] == 2'd0;
    assign reg_facet  = reg_addr[4:2];

    assign reg_hit   = facet_hit | count_hit | period_hit | inc_hit;
    assign reg_error = reg_write & (count_hit | inc_hit);

    // Write strobes
    assign facet_write  = reg_valid & reg_write & facet_hit;
    assign period_write = reg_valid & reg_write & period_hit;

    // -----------------------------------------------------------------------
    // Facet state
    // -----------------------------------------------------------------------

    logic [2:0]  facet_next;
    logic [2:0]  ref_facet;
    logic [13:0] elapsed;
    logic        locked;
    logic        measurable;
    logic [3:0]  t_last;
    logic [31:0] line_count;
    logic [31:0] acc;
    logic        active;
    logic [21:0] inc_cur;
    logic [15:0] spp_cur;
    wire  [19:0] period    [8];
    wire  [21:0] increment [8];

    // -----------------------------------------------------------------------
    // Start-of-scan decisions
    // -----------------------------------------------------------------------

    logic [11:0] ref_whole;
    logic [12:0] timeout_limit;
    logic [11:0] whole_same;
    logic [11:0] whole_started;
    logic [11:0] whole_skipped;
    logic [14:0] elapsed_step;
    logic [13:0] elapsed_advanced;
    logic [10:0] half_less;
    logic [12:0] timeout_less;
    logic        half_reached;
    logic        flagged;
    logic        accept;
    logic        reject;
    logic        timeout;

    // The whole-sample period of the reference facet and its timeout limit
    // are registered, because the facet multiplexer in front of the start
    // and timeout tests failed timing by 4.9 ns after placement. The next
    // reference facet is known ahead, so only a period change shows one
    // cycle late.
    assign whole_same    = period[ref_facet][19:8];
    assign whole_started = period[facet_next][19:8];
    assign whole_skipped = period[ref_facet + 3'd1][19:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_whole     <= PERIOD_RESET[19:8];
            timeout_limit <= {1'b0, PERIOD_RESET[19:8]} + {2'b00, PERIOD_RESET[19:9]};
            half_less     <= PERIOD_RESET[19:9] - 11'd1;
            timeout_less  <= {1'b0, PERIOD_RESET[19:8]} + {2'b00, PERIOD_RESET[19:9]} - 13'd1;
        end else if (accept) begin
            ref_whole     <= whole_started;
            timeout_limit <= {1'b0, whole_started} + {2'b00, whole_started[11:1]};
            half_less     <= whole_started[11:1] - 11'd1;
            timeout_less  <= {1'b0, whole_started} + {2'b00, whole_started[11:1]} - 13'd1;
        end else if (timeout) begin
            ref_whole     <= whole_skipped;
            timeout_limit <= {1'b0, whole_skipped} + {2'b00, whole_skipped[11:1]};
            half_less     <= whole_skipped[11:1] - 11'd1;
            timeout_less  <= {1'b0, whole_skipped} + {2'b00, whole_skipped[11:1]} - 13'd1;
        end else begin
            ref_whole     <= whole_same;
            timeout_limit <= {1'b0, whole_same} + {2'b00, whole_same[11:1]};
            half_less     <= whole_same[11:1] - 11'd1;
            timeout_less  <= {1'b0, whole_same} + {2'b00, whole_same[11:1]} - 13'd1;
        end
    end

    assign elapsed_step = {1'b0, elapsed} + 15'd1;

    // The start and timeout tests compare elapsed with registered limits
    // less one, not elapsed + 1 with the limits, so that the increment of
    // elapsed is off the path into accept and timeout, which bound setup
    // after routing (elapsed to inc_next, 22 endpoints). elapsed + 1 >= L
    // holds exactly when L is 0 or elapsed >= L - 1, and at elapsed = 3FFF
    // the saturated count is at least any 13-bit timeout limit, as elapsed
    // is at least that limit less one.

    // Accepted or doubled start
    assign half_reached = (ref_whole[11:1] == 11'd0) | (elapsed >= {3'd0, half_less});
    assign flagged      = valid_s0 & sos_s0;
    assign accept       = flagged & (~locked | half_reached);
    assign reject       = flagged & locked & ~half_reached;

    // Missing start
    assign elapsed_advanced = elapsed_step[14] ? 14'h3FFF : elapsed_step[13:0];
    assign timeout          = valid_s0 & locked & ~accept &
                              ((timeout_limit == 13'd0) | (elapsed >= {1'b0, timeout_less}));

    // -----------------------------------------------------------------------
    // Accumulator loop
    // -----------------------------------------------------------------------

    logic        sample_clk;
    logic [21:0] inc_next;
    logic [25:0] reload_product;
    logic [21:0] reload;
    logic [31:0] acc_step;
    logic        strobe;
    logic        last_pixel;

    // Reload value
    assign reload_product = {22'd0, sos_time_s0} * {4'd0, inc_next};
    assign reload         = reload_product[25:4];

    // Step and carry into x_raw
    assign acc_step   = acc + {10'd0, inc_cur};
    assign strobe     = acc_step[22] ^ acc[22];
    assign last_pixel = acc[31:22] == XRAW_BEFORE_LAST;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (valid_s0 | in_reset),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // The accumulator keeps adding after a line ends. No strobe leaves while
    // active is 0, and the next accepted start reloads it.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc        <= 32'd0;
            active     <= 1'b0;
            elapsed    <= 14'd0;
            locked     <= 1'b0;
            measurable <= 1'b0;
            ref_facet  <= 3'd0;
        end else if (accept) begin
            acc        <= {10'd0, reload};
            active     <= 1'b1;
            elapsed    <= 14'd0;
            locked     <= 1'b1;
            measurable <= 1'b1;
            ref_facet  <= facet_next;
        end else begin
            acc <= acc_step;
            if (active & strobe & last_pixel) begin
                active <= 1'b0;
            end
            if (timeout) begin
                elapsed    <= elapsed_advanced - {2'b00, ref_whole};
                measurable <= 1'b0;
                ref_facet  <= ref_facet + 3'd1;
            end else begin
                elapsed <= elapsed_advanced;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Line start
    // -----------------------------------------------------------------------

    logic line_clk;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (accept | in_reset),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_facet <= 3'd0;
            line_count <= 32'd0;
        end else begin
            line_facet <= facet_next;
            line_count <= line_count + 32'd1;
        end
    end

    // Values of the new line's facet before its period update
    always_ff @(posedge line_clk) begin
        inc_cur <= inc_next;
        spp_cur <= period[facet_next][19:4];
        t_last  <= sos_time_s0;
    end

    // A FACET write wins over the advance of a start in the same cycle.
    // The increment of the next line's facet is registered with it, because
    // the facet multiplexer ahead of the reload product failed timing by
    // 3.3 ns after placement; only a change of INC shows one cycle late.
    logic [2:0] facet_following;

    always_comb begin
        facet_following = facet_next;
        if (facet_write) begin
            facet_following = reg_wdata[2:0];
        end else if (accept | timeout) begin
            facet_following = facet_next + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            facet_next <= 3'd0;
            inc_next   <= INC_RESET;
        end else begin
            facet_next <= facet_following;
            inc_next   <= increment[facet_following];
        end
    end

    // -----------------------------------------------------------------------
    // Pixel strobe and phase
    // -----------------------------------------------------------------------

    logic        pix_s1;
    logic        first_s1;
    logic        pixel_clk;
    logic [27:0] phase_product;
    logic [4:0]  phase;

    // Strobe (S1)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_s1 <= 1'b0;
            pix_s2 <= 1'b0;
        end else begin
            pix_s1 <= accept | valid_s0 & active & strobe;
            pix_s2 <= pix_s1;
        end
    end

    always_ff @(posedge clk) begin
        first_s1 <= accept;
    end

    // Phase (S2)
    assign phase_product = {16'd0, acc[21:10]} * {12'd0, spp_cur};
    assign phase         = phase_product[27:PHASE_SHIFT+5] != '0 ? 5'd31 : phase_product[PHASE_SHIFT+:5];

    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pix_s1),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    // The phase register has a reset so that synthesis keeps it ahead of
    // the coefficient ROM. Without one, Yosys merges it into the ROM's read
    // port and registers the ROM's 72-bit row instead, which puts the ROM
    // decode behind the phase multiplier in one cycle.
    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_s2 <= 5'd0;
        end else begin
            phase_s2 <= phase;
        end
    end

    always_ff @(posedge pixel_clk) begin
        xraw_s2  <= acc[31:22];
        facet_s2 <= line_facet;
        first_s2 <= first_s1;
    end

    // -----------------------------------------------------------------------
    // Period loop
    // -----------------------------------------------------------------------

    logic [4:0]  time_offset;
    logic [24:0] error_offset;
    logic [24:0] error_next;
    logic [2:0]  update_facet;
    logic [19:0] update_base;
    logic        update_pending;
    logic        update_apply;
    logic        update_overwritten;
    logic [24:0] period_error;
    logic [24:0] period_step;
    logic [19:0] loop_period;
    logic [19:0] write_period;

    // Error of the ending line, the measured interval less its facet's
    // period, registered at the start. The interval, (elapsed + 1) x 256 +
    // 16 x time_offset, lies between 16 and 2^22 + 240, so the error is
    // exact in 25 bits as elapsed x 256 plus an offset that does not wait
    // for elapsed. Registering the difference, not the interval, takes one
    // 25-bit carry chain off the period loop, which bound setup after
    // global route (interval_reg to period_reg, 160 endpoints).
    assign time_offset  = {1'b0, t_last} - {1'b0, sos_time_s0};
    assign error_offset = 25'd256 + {{16{time_offset[4]}}, time_offset, 4'h0} - {5'd0, period[line_facet]};
    assign error_next   = {3'd0, elapsed, 8'h00} + error_offset;

    always_ff @(posedge line_clk) begin
        period_error <= error_next;
        update_facet <= line_facet;
        update_base  <= period[line_facet];
    end

    // The period of the ending line is written one cycle after the start,
    // or later while PERIOD writes take the cycle. The start and timeout
    // tests cannot pass that soon after elapsed has been cleared. A PERIOD
    // write to the same facet in the meantime cancels the update.
    assign update_overwritten = period_write & (reg_facet == (update_pending ? update_facet : line_facet));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_pending <= 1'b0;
        end else if (accept) begin
            update_pending <= measurable & ~update_overwritten;
        end else begin
            update_pending <= update_pending & period_write & ~update_overwritten;
        end
    end

    assign update_apply = update_pending & ~period_write;

    // New period
    assign period_step  = $signed(period_error) >>> loop_shift;
    assign loop_period  = clamp_period({5'd0, update_base} + period_step);

    // Any of bits 31:20 set is above the range.
    assign write_period = clamp_period({4'd0, |reg_wdata[31:20], reg_wdata[19:0]});

    // -----------------------------------------------------------------------
    // Period and increment registers
    // -----------------------------------------------------------------------

    logic [7:0]  period_load;
    logic [7:0]  inc_load;
    logic [21:0] quotient_next;

    for (genvar f = 0; f < 8; f++) begin : g_facet
        logic        written;
        logic        period_clk;
        logic        inc_clk;
        logic [19:0] period_reg;
        logic [21:0] inc_reg;

        assign written        = period_write & (reg_facet == 3'(f));
        assign period_load[f] = written | update_apply & (update_facet == 3'(f));

        clock_gate u_period_gate (
            .clk         (clk),
            .enable      (period_load[f] | in_reset),
            .test_enable (scan_en),
            .gated_clk   (period_clk)
        );

        always_ff @(posedge period_clk or negedge rst_n) begin
            if (!rst_n) begin
                period_reg <= PERIOD_RESET;
            end else if (written) begin
                period_reg <= write_period;
            end else begin
                period_reg <= loop_period;
            end
        end

        clock_gate u_inc_gate (
            .clk         (clk),
            .enable      (inc_load[f] | in_reset),
            .test_enable (scan_en),
            .gated_clk   (inc_clk)
        );

        always_ff @(posedge inc_clk or negedge rst_n) begin
            if (!rst_n) begin
                inc_reg <= INC_RESET;
            end else begin
                inc_reg <= quotient_next;
            end
        end

        assign period[f]    = period_reg;
        assign increment[f] = inc_reg;
    end

    // -----------------------------------------------------------------------
    // Increment divider
    // -----------------------------------------------------------------------

    logic [2:0]  changed_facet;
    logic        period_changed;
    logic [7:0]  queued;
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic        queue_push;
    wire  [2:0]  queue_entry [8];
    logic        divider_busy;
    logic [2:0]  divider_facet;
    logic [3:0]  divider_count;
    logic        divider_start;
    logic        divider_done;
    logic        divider_clk;
    logic [19:0] divisor;
    logic [19:0] remainder;
    logic [19:0] quotient;
    logic [20:0] step_high;
    logic [20:0] step_low;

    // Facets wait in the order of their changes, which bounds the wait by
    // the division in progress and the changes queued before. At most one
    // period changes per cycle, because the loop update yields to a PERIOD
    // write. A facet whose period changes during its own division, or in
    // the cycle in which the divider takes it from the queue and loads the
    // period before the change, is queued again and divided once more.
    assign changed_facet  = period_write ? reg_facet : update_facet;
    assign period_changed = period_write | update_apply;
    assign queue_push     = period_changed & (~queued[changed_facet] |
                            divider_start & (queue_entry[queue_head] == changed_facet));

    for (genvar i = 0; i < 8; i++) begin : g_queue
        logic [2:0] entry;

        always_ff @(posedge clk) begin
            if (queue_push && queue_tail == 3'(i)) begin
                entry <= changed_facet;
            end
        end

        assign queue_entry[i] = entry;
    end

    // Division control
    assign divider_start = ~divider_busy & (queued != 8'd0);
    assign divider_done  = divider_busy & (divider_count == DIVIDER_LAST);

    for (genvar f = 0; f < 8; f++) begin : g_inc_load
        assign inc_load[f] = divider_done & (divider_facet == 3'(f));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued        <= 8'd0;
            queue_head    <= 3'd0;
            queue_tail    <= 3'd0;
            divider_busy  <= 1'b0;
            divider_facet <= 3'd0;
            divider_count <= 4'd0;
        end else begin
            queued <= queued & ~({7'd0, divider_start} << queue_entry[queue_head]) | {7'd0, queue_push} << changed_facet;
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (divider_start) begin
                queue_head    <= queue_head + 3'd1;
                divider_busy  <= 1'b1;
                divider_facet <= queue_entry[queue_head];
                divider_count <= 4'd0;
            end else if (divider_done) begin
                divider_busy <= 1'b0;
            end else begin
                divider_count <= divider_count + 4'd1;
            end
        end
    end

    // Two quotient bits a cycle, from the top of floor(2^40 / P)
    assign step_high     = divide_step(remainder, divisor);
    assign step_low      = divide_step(step_high[19:0], divisor);
    assign quotient_next = {quotient, step_high[20], step_low[20]};

    clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (divider_start | divider_busy),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    always_ff @(posedge divider_clk) begin
        if (divider_start) begin
            divisor   <= period[queue_entry[queue_head]];
            remainder <= DIVIDEND_TOP;
            quotient  <= 20'd0;
        end else begin
            remainder <= step_low[19:0];
            quotient  <= quotient_next[19:0];
        end
    end

    // -----------------------------------------------------------------------
    // Event counts
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missed_count   <= 8'd0;
            rejected_count <= 8'd0;
        end else if (status_clear) begin
            missed_count   <= 8'd0;
            rejected_count <= 8'd0;
        end else begin
            if (timeout && missed_count != 8'hFF) begin
                missed_count <= missed_count + 8'd1;
            end
            if (reject && rejected_count != 8'hFF) begin
                rejected_count <= rejected_count + 8'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register read
    // -----------------------------------------------------------------------

    always_comb begin
        case (1'b1)
            facet_hit:  reg_rdata = {23'd0, locked, 1'b0, facet_next, 1'b0, line_facet};
            count_hit:  reg_rdata = line_count;
            period_hit: reg_rdata = {12'd0, period[reg_facet]};
            inc_hit:    reg_rdata = {10'd0, increment[reg_facet]};
            default:    reg_rdata = 32'd0;
        endcase
    end

endmodule
