// ===========================================================================
// table_pin_check.sv
// Facet table write pin against its enable
// ===========================================================================

`timescale 1ns / 1ps

module table_pin_check (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic write
);

    localparam int REPORT_LIMIT = 5;

    bit     armed      = 1'b0;
    int     violations = 0;
    longint edges      = 0;

    // Judged from the first core reset on
    always @(negedge rst_n)
        armed = 1'b1;

    // At both clock edges, with the pins as the macro samples them
    always @(posedge clk or negedge clk) begin
        if (armed) begin
            edges++;
            if (write && !enable) begin
                violations++;
                if (violations <= REPORT_LIMIT)
                    $display("BENCH FAIL: at %0.1f ns, %m: write 1 while enable 0", $realtime);
            end
        end
    end

    final begin
        if (edges == 0)
            $display("BENCH FAIL: %m judged no clock edge");
        else if (violations > 0)
            $display("BENCH FAIL: %m: write 1 while enable 0 at %0d of %0d clock edges", violations, edges);
    end

endmodule
