// ===========================================================================
// apb_slave.sv
// APB3 slave and request half of the core crossing
// ===========================================================================

module apb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic        rst_core_n,
    input  logic        ack_toggle,
    input  logic [31:0] resp_rdata,
    input  logic        resp_error,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        req_toggle,
    output logic [11:0] hold_addr,
    output logic        hold_write,
    output logic [31:0] hold_wdata
);

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    logic core_running;
    logic ack_seen;

    // The core reset synchronizer keeps sampling through an APB reset.
    // Cleared to "running" by it, it let an access that started right after
    // rst_apb_n rose, while rst_core_n was still low, reach the core once the
    // core left reset and still answer with an error.
    sync_2ff #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_sync_core_reset (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_running)
    );

    // One stage longer than the core reset synchronizer. A cleared acknowledge
    // is then never seen before the core reset that cleared it.
    sync_2ff #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    // -----------------------------------------------------------------------
    // Access control
    // -----------------------------------------------------------------------

    logic busy;
    logic abort;
    logic start;
    logic waiting;
    logic done;

    // An access starts on apb_psel alone. One that was already in its access
    // phase when the APB reset ended is still answered. The response is
    // given only in the access phase.
    assign start   = apb_psel & ~busy & ~abort & ~apb_pready;
    assign waiting = apb_psel & apb_penable & ~apb_pready;
    assign done    = busy & waiting & (ack_seen == req_toggle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            abort       <= 1'b0;
            req_toggle  <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;

            // Core reset aborts any access with an error and clears the
            // request to match the acknowledge that the core has cleared.
            // An access taken in its setup phase keeps the error until its
            // access phase, even if the core leaves reset in between.
            if (!core_running) begin
                busy       <= 1'b0;
                req_toggle <= 1'b0;
                if (waiting) begin
                    abort       <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                end else if (start || busy) begin
                    abort <= 1'b1;
                end
            end else if (abort) begin
                if (waiting) begin
                    abort       <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                end
            end else if (start) begin
                busy       <= 1'b1;
                req_toggle <= ~req_toggle;
            end else if (done) begin
                busy        <= 1'b0;
                apb_pready  <= 1'b1;
                apb_pslverr <= resp_error;
                apb_prdata  <= resp_rdata;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Hold registers
    // -----------------------------------------------------------------------

    // No reset here, because the core may still sample them after an APB
    // reset that came just after the request toggled.
    always_ff @(posedge clk) begin
        if (start) begin
            hold_addr  <= apb_paddr;
            hold_write <= apb_pwrite;
            hold_wdata <= apb_pwdata;
        end
    end

endmodule
