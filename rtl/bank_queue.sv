// ============================================================================
// bank_queue.sv
// Four-entry write queue of one line bank
// ============================================================================

module bank_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [8:0]  push_addr,
    input  logic [10:0] push_run,
    input  logic        pop,
    output logic        head_valid,
    output logic [8:0]  head_addr,
    output logic [10:0] head_run,
    input  logic [8:0]  find_addr,
    output logic        find_hit,
    output logic [10:0] find_run,
    output logic        dropped
);

    localparam int DEPTH = 4;

    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;
    logic        accept;
    wire  [19:0] entry [DEPTH];

    // ------------------------------------------------------------------------
    // Pointers and fill count
    // ------------------------------------------------------------------------

    // A push meeting a full queue is still taken when the head leaves at the
    // same edge, because the slot it frees is the one being written.
    assign accept  = push & (~count[2] | pop);
    assign dropped = push & count[2] & ~pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (accept)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            count <= count + {2'b00, accept} - {2'b00, pop};
        end
    end

    // Never full within the stated pixel rates
    always_ff @(posedge clk) begin
        assert (!dropped);
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        load;
        logic        entry_clk;
        logic [19:0] word;

        assign load = accept & (write_ptr == 2'(i));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= {push_addr, push_run};
        end

        assign entry[i] = word;
    end

    // ------------------------------------------------------------------------
    // Head and newest-first search
    // ------------------------------------------------------------------------

    assign head_valid = |count;
    assign head_addr  = entry[read_ptr][19:11];
    assign head_run   = entry[read_ptr][10:0];

    // Compare in place, newest match wins
    always_comb begin
        logic [DEPTH-1:0] match;
        logic [DEPTH-1:0] newest;
        logic [1:0]       age [DEPTH];
        for (int i = 0; i < DEPTH; i++) begin
            age[i]   = write_ptr - 2'(i) - 2'd1;
            match[i] = ({1'b0, 2'(2'(i) - read_ptr)} < count) && (entry[i][19:11] == find_addr);
        end
        for (int i = 0; i < DEPTH; i++) begin
            newest[i] = match[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (j != i && match[j] && age[j] < age[i])
                    newest[i] = 1'b0;
            end
        end
        find_hit = |match;
        find_run = 11'd0;
        for (int i = 0; i < DEPTH; i++) begin
            if (newest[i])
                find_run = find_run | entry[i][10:0];
        end
    end

endmodule
