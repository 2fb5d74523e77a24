// ===========================================================================
// apb_bridge.sv
// Core half of the APB crossing and block registers
// ===========================================================================

module apb_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_toggle,
    input  logic [11:0] hold_addr,
    input  logic        hold_write,
    input  logic [31:0] hold_wdata,
    input  logic        rst_apb_n,
    output logic        ack_toggle,
    output logic [31:0] resp_rdata,
    output logic        resp_error,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_hit,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    output logic        tbl_req,
    output logic        tbl_write,
    output logic [7:0]  tbl_index,
    output logic        tbl_high,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_done,
    input  logic [31:0] tbl_rdata,
    output logic [3:0]  loop_shift,
    output logic [11:0] threshold,
    output logic        status_clear,
    input  logic        sweep_busy,
    input  logic        overflow,
    input  logic [7:0]  missed_count,
    input  logic [7:0]  rejected_count
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CONTROL   = 12'h004;
    localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
    localparam logic [11:0] ADDR_STATUS    = 12'h010;

    localparam logic [31:0] ID_VALUE        = 32'h5352_0001;
    localparam logic [3:0]  CONTROL_RESET   = 4'd4;
    localparam logic [11:0] THRESHOLD_RESET = 12'h800;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    logic apb_running;
    logic req_seen;

    sync_2ff #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_sync_apb_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rst_apb_n),
        .q     (apb_running)
    );

    // One stage longer than the APB reset synchronizer. A request cleared by
    // an APB reset is then never taken as a new one.
    sync_2ff #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    // -----------------------------------------------------------------------
    // Access sequence
    // -----------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_DECODE,
        STATE_REGISTER,
        STATE_RESPOND,
        STATE_TABLE
    } state_t;

    state_t state;
    logic   start;
    logic   table_window;
    logic   finish;

    assign start        = (state == STATE_IDLE) & apb_running & (req_seen != ack_toggle);
    assign table_window = reg_addr[11] & (reg_addr[1:0] == 2'b00);
    assign finish       = (state == STATE_RESPOND) | ((state == STATE_TABLE) & tbl_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= STATE_IDLE;
            reg_valid <= 1'b0;
            tbl_req   <= 1'b0;
        end else begin
            reg_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (table_window) begin
                        state   <= STATE_TABLE;
                        tbl_req <= 1'b1;
                    end else begin
                        state     <= STATE_REGISTER;
                        reg_valid <= 1'b1;
                    end
                end
                STATE_REGISTER: begin
                    state <= STATE_RESPOND;
                end
                STATE_RESPOND: begin
                    state <= STATE_IDLE;
                end
                STATE_TABLE: begin
                    if (tbl_done) begin
                        state   <= STATE_IDLE;
                        tbl_req <= 1'b0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The acknowledge is held at 0 while the APB reset is seen, to match the
    // cleared request. An access already taken runs to its end unacknowledged.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else if (!apb_running) begin
            ack_toggle <= 1'b0;
        end else if (finish) begin
            ack_toggle <= ~ack_toggle;
        end
    end

    // -----------------------------------------------------------------------
    // Access capture
    // -----------------------------------------------------------------------

    // Held APB data is taken only in the cycle the synchronized request
    // toggles, and stays here until the next access.
    always_ff @(posedge clk) begin
        if (start) begin
            reg_addr  <= hold_addr;
            reg_write <= hold_write;
            reg_wdata <= hold_wdata;
        end
    end

    assign tbl_write = reg_write;
    assign tbl_index = reg_addr[10:3];
    assign tbl_high  = reg_addr[2];
    assign tbl_wdata = reg_wdata;

    // -----------------------------------------------------------------------
    // Block registers
    // -----------------------------------------------------------------------

    logic register_write;
    logic overflow_sticky;

    assign register_write = reg_valid & reg_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_shift      <= CONTROL_RESET;
            threshold       <= THRESHOLD_RESET;
            status_clear    <= 1'b0;
            overflow_sticky <= 1'b0;
        end else begin
            status_clear <= register_write & (reg_addr == ADDR_STATUS);
            if (register_write && (reg_addr == ADDR_CONTROL)) begin
                loop_shift <= reg_wdata[3:0];
            end
            if (register_write && (reg_addr == ADDR_THRESHOLD)) begin
                threshold <= reg_wdata[11:0];
            end

            // An overflow in the clearing cycle is kept
            if (overflow) begin
                overflow_sticky <= 1'b1;
            end else if (status_clear) begin
                overflow_sticky <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    logic        local_hit;
    logic        local_error;
    logic [31:0] local_rdata;

    always_comb begin
        local_hit   = 1'b1;
        local_error = 1'b0;
        local_rdata = 32'd0;
        case (reg_addr)
            ADDR_ID: begin
                local_rdata = ID_VALUE;
                local_error = reg_write;
            end
            ADDR_CONTROL: begin
                local_rdata[3:0] = loop_shift;
            end
            ADDR_THRESHOLD: begin
                local_rdata[11:0] = threshold;
            end
            ADDR_STATUS: begin
                local_rdata[0]     = sweep_busy;
                local_rdata[1]     = overflow_sticky;
                local_rdata[15:8]  = missed_count;
                local_rdata[23:16] = rejected_count;
            end
            default: begin
                local_hit = 1'b0;
            end
        endcase
    end

    // Response data has no reset because the APB side may still be sampling
    // it when a core reset arrives.
    always_ff @(posedge clk) begin
        if (state == STATE_RESPOND) begin
            if (local_hit) begin
                resp_rdata <= local_rdata;
                resp_error <= local_error;
            end else if (reg_hit) begin
                resp_rdata <= reg_rdata;
                resp_error <= reg_error;
            end else begin
                resp_rdata <= 32'd0;
                resp_error <= 1'b1;
            end
        end else if ((state == STATE_TABLE) && tbl_done) begin
            resp_rdata <= tbl_rdata;
            resp_error <= 1'b0;
        end
    end

endmodule
