// ===========================================================================
// table_use_check.sv
// Table writes and staging loads against APB transfers
// ===========================================================================

`timescale 1ns / 1ps

// The mutant check simulates a flattened netlist, in which the correction
// stage has no module and its nets no names. These checks are therefore
// bound to what both forms keep: the block ports, the facet table macro and
// the kit clock gate cells. Each APB table write opens one use of its kind,
// and the macro write or staging load that serves it closes that use.
package table_use_pkg;

    localparam int REPORT_LIMIT = 5;

    bit low_open      = 1'b0;
    bit high_open     = 1'b0;
    int low_requests  = 0;
    int high_requests = 0;
    int low_uses      = 0;
    int high_uses     = 0;
    int violations    = 0;

    function automatic void report(input string message);
        violations++;
        if (violations <= REPORT_LIMIT)
            $display("BENCH FAIL: at %0.1f ns, table use: %s", $realtime, message);
    endfunction

endpackage

// ===========================================================================
// APB table writes at the block ports
// ===========================================================================

module table_use_requests (
    input  logic        clk_apb,
    input  logic        apb_psel,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr
);

    import table_use_pkg::*;

    string run_name = "";
    logic  psel_seen = 1'b0;

    initial
        void'($value$plusargs("test=%s", run_name));

    always @(posedge clk_apb) begin
        if (apb_psel && !psel_seen && apb_pwrite && apb_paddr[11] && apb_paddr[1:0] == 2'b00) begin
            if (apb_paddr[2]) begin
                high_open = 1'b1;
                high_requests++;
            end else begin
                low_open = 1'b1;
                low_requests++;
            end
        end
        psel_seen = apb_psel;
    end

    // Run period_race makes no table access, so it is held to none
    final begin
        if (run_name == "period_race") begin
            if (low_requests + high_requests + low_uses + high_uses > 0)
                $display("BENCH FAIL: table use: table writes in run period_race, which makes none");
        end else if (low_requests == 0 || high_requests == 0) begin
            $display("BENCH FAIL: table use: judged %0d TABLE_LO and %0d TABLE_HI writes",
                     low_requests, high_requests);
        end else if (violations > 0) begin
            $display("BENCH FAIL: table use: %0d violations in %0d TABLE_LO and %0d TABLE_HI writes",
                     violations, low_requests, high_requests);
        end
    end

endmodule

// ===========================================================================
// Facet table macro writes
// ===========================================================================

module table_use_macro (
    input  logic A_CLK,
    input  logic A_MEN,
    input  logic A_WEN
);

    import table_use_pkg::*;

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            high_uses++;
            if (!high_open)
                report("facet table write with no open TABLE_HI write");
            high_open = 1'b0;
        end
    end

endmodule

// ===========================================================================
// Staging register loads
// ===========================================================================

// Bound to every kit clock gate, and judges only the one whose instance
// path holds u_gate_staged, since the netlist keeps no wrapper to bind to.
module table_use_gate (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);

    import table_use_pkg::*;

    bit staged = 1'b0;

    function automatic bit path_has(input string path, input string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    initial
        staged = path_has($sformatf("%m"), "u_gate_staged");

    always @(posedge CLK) begin
        if (staged && GATE && !SCE) begin
            low_uses++;
            if (!low_open)
                report("staging load with no open TABLE_LO write");
            low_open = 1'b0;
        end
    end

endmodule
