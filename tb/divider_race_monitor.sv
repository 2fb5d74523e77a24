// ===========================================================================
// divider_race_monitor.sv
// Period changes in the cycle of their divider start
// ===========================================================================

`timescale 1ns / 1ps

module divider_race_monitor (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       divider_start,
    input  logic       period_write,
    input  logic       period_changed,
    input  logic [2:0] changed_facet,
    input  logic [2:0] taken_facet
);

    string run_name = "";
    int    writes   = 0;
    int    updates  = 0;

    initial
        void'($value$plusargs("test=%s", run_name));

    always @(posedge clk) begin
        if (rst_n && divider_start && period_changed && changed_facet == taken_facet) begin
            if (period_write) begin
                writes++;
                $display("divider race: at %0.1f ns a PERIOD[%0d] write meets the divider start of its facet",
                         $realtime, changed_facet);
            end else begin
                updates++;
            end
        end
    end

    // Run period_race is built to reach this cycle, so it fails without it.
    final begin
        if (run_name == "period_race" && writes == 0)
            $display("BENCH FAIL: no PERIOD write met the divider start of its facet in run period_race");
        else if (writes + updates > 0)
            $display("divider race: %0d PERIOD writes and %0d loop updates met the divider start of their facet",
                     writes, updates);
    end

endmodule
