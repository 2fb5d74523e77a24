// ===========================================================================
// scanrx_pkg.sv
// Common sizes of the scanrx block
// ===========================================================================

package scanrx_pkg;

    // Filter taps per phase, 6 to 10 accepted
    parameter int TAPS = 6;

    localparam int SAMPLE_BITS = 12;
    localparam int COEF_BITS   = 12;
    localparam int XRAW_BITS   = 10;
    localparam int FACET_BITS  = 3;

endpackage
