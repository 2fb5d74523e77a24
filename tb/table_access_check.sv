// ===========================================================================
// table_access_check.sv
// One table access or staging load per APB request
// ===========================================================================

`timescale 1ns / 1ps

module table_access_check (
    input  logic clk,
    input  logic rst_n,
    input  logic tbl_req,
    input  logic tbl_write,
    input  logic tbl_high,
    input  logic pix_s6,
    input  logic table_enable,
    input  logic table_write,
    input  logic staged_load
);

    localparam int REPORT_LIMIT = 5;

    string run_name = "";

    bit armed      = 1'b0;
    bit held       = 1'b0;
    bit low_write  = 1'b0;
    int served     = 0;
    int requests   = 0;
    int violations = 0;

    logic macro_access;

    initial
        void'($value$plusargs("test=%s", run_name));

    assign macro_access = (table_enable & ~pix_s6) | table_write;

    task automatic report(input string message);
        violations++;
        if (violations <= REPORT_LIMIT)
            $display("BENCH FAIL: at %0.1f ns, %m: %s", $realtime, message);
    endtask

    // Judged from the first core reset on
    always @(negedge rst_n) begin
        armed = 1'b1;
        held  = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Request by request, at the edge that the macro samples
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (armed && rst_n) begin
            if (tbl_req && !held) begin
                requests++;
                served    = 0;
                low_write = tbl_write & ~tbl_high;
            end

            if (tbl_req) begin
                if (macro_access || staged_load) begin
                    served++;
                    if (served > 1)
                        report($sformatf("request %0d served again while still held", requests));
                    if (macro_access && staged_load)
                        report($sformatf("request %0d used the macro and the staging register together",
                                         requests));
                    else if (low_write && macro_access)
                        report($sformatf("TABLE_LO write %0d used the macro", requests));
                    else if (!low_write && staged_load)
                        report($sformatf("request %0d loaded the staging register", requests));
                    else if (macro_access && table_write != tbl_write)
                        report($sformatf("request %0d reached the macro with write %0b", requests,
                                         table_write));
                end
            end else begin
                if (held && served == 0)
                    report($sformatf("request %0d ended unserved", requests));
                if (macro_access || staged_load)
                    report("table access or staging load with no request");
            end

            held = tbl_req;
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // Run period_race makes no table access, so it is held to none
    final begin
        if (run_name == "period_race") begin
            if (requests > 0)
                $display("BENCH FAIL: %m: %0d table requests in run period_race, which makes none", requests);
        end else if (requests == 0)
            $display("BENCH FAIL: %m judged no table request");
        else if (violations > 0)
            $display("BENCH FAIL: %m: %0d violations in %0d table requests", violations, requests);
    end

endmodule
