// ===========================================================================
// reset_skew_check.sv
// Core reset reaching the bridge's table request late, and the table pins
// ===========================================================================

`timescale 1ns / 1ps

// Bound into apb_bridge. In run table_skew, the bridge's table request keeps
// its value for SKEW_NS after each core reset assertion and is cleared
// then, as if the reset reached that flop after every other sink of the
// core reset. Zero-delay simulation otherwise clears all sinks together.
module bridge_reset_skew (
    input logic clk,
    input logic rst_n,
    input logic tbl_req
);

    localparam real SKEW_NS = 0.25;

    string run_name = "";
    bit    active   = 1'b0;
    logic  held     = 1'b0;

    initial
        active = $value$plusargs("test=%s", run_name) && run_name == "table_skew";

    // Follows the request while the reset is high, so that at the assertion
    // it holds the value from before it.
    always @(tbl_req)
        if (rst_n)
            held = tbl_req;

    always @(negedge rst_n) begin
        if (active) begin
            force apb_bridge.tbl_req = held;
            #(SKEW_NS);
            force apb_bridge.tbl_req = 1'b0;
            @(posedge clk);
            release apb_bridge.tbl_req;
        end
    end

endmodule

// Bound into correction. The facet table keeps its contents over a core
// reset, so between a core reset assertion and the next clk_core edge its
// enable and write pins may only fall. In run table_skew the check also
// counts the assertions that meet the two states in which a TABLE_HI write
// is pending at the table: the request waiting in a cycle of a pixel's
// table read, and the cycle after the table write, while the request is
// still held. Either count at 0 fails the run.
module table_reset_pins (
    input logic clk,
    input logic rst_n,
    input logic enable,
    input logic write,
    input logic tbl_req,
    input logic tbl_write,
    input logic tbl_high,
    input logic tbl_done,
    input logic taken,
    input logic pix_s6
);

    localparam int REPORT_LIMIT = 5;

    string run_name = "";
    bit    active   = 1'b0;
    bit    window   = 1'b0;
    bit    waiting  = 1'b0;
    bit    served   = 1'b0;
    int    resets   = 0;
    int    rises    = 0;
    int    met_wait = 0;
    int    met_done = 0;

    initial
        active = $value$plusargs("test=%s", run_name) && run_name == "table_skew";

    // Taken at the falling clock edge, once the cycle's flops have settled.
    // Run table_skew asserts the reset in the second half of a cycle.
    always @(negedge clk) begin
        waiting = rst_n & tbl_req & tbl_write & tbl_high & ~taken & pix_s6;
        served  = rst_n & tbl_req & tbl_write & tbl_high & tbl_done;
    end

    always @(negedge rst_n) begin
        window = 1'b1;
        resets++;
        if (waiting)
            met_wait++;
        if (served)
            met_done++;
    end

    always @(posedge clk)
        window = 1'b0;

    always @(posedge enable or posedge write) begin
        if (window) begin
            rises++;
            if (rises <= REPORT_LIMIT)
                $display("BENCH FAIL: at %0.3f ns, %m: table enable %b, write %b: a pin rose after a core reset assertion, before the next clk_core edge",
                         $realtime, enable, write);
        end
    end

    final begin
        if (rises > 0)
            $display("BENCH FAIL: %m: the table's enable or write pin rose after %0d core reset assertions", rises);
        if (active) begin
            $display("table reset pins: %0d core resets, %0d with a TABLE_HI write waiting for a pixel's table read, %0d in the cycle after a TABLE_HI table write",
                     resets, met_wait, met_done);
            if (met_wait == 0 || met_done == 0)
                $display("BENCH FAIL: %m: run table_skew did not assert the core reset in both states");
        end
    end

endmodule
