// Line splitter

module hbmc_split (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        head_valid,
    input  logic        head_write,
    input  logic [1:0]  head_mask,
    input  logic [5:0]  head_slot,
    input  logic [4:0]  head_bank,
    input  logic [14:0] head_row,
    input  logic [4:0]  head_col,
    output logic        head_pop,

    input  logic [1:0]  enq_ready,
    output logic [1:0]  enq_valid,
    output logic        enq_write,
    output logic [5:0]  enq_slot,
    output logic [4:0]  enq_bank,
    output logic [14:0] enq_row,
    output logic [4:0]  enq_col,
    output logic        busy
);

    // Halves still owed to each pseudo-channel queue
    logic [1:0] pending;
    logic [1:0] pending_left;

    assign enq_valid    = pending;
    assign pending_left = pending & ~enq_ready;

    // Take the next line once no half of this one is left over
    assign head_pop = head_valid & ~|pending_left & ~flush;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            pending <= '0;
        end else if (head_pop) begin
            pending <= head_mask;
        end else begin
            pending <= pending_left;
        end
    end

    always_ff @(posedge clk) begin
        if (head_pop) begin
            enq_write <= head_write;
            enq_slot  <= head_slot;
            enq_bank  <= head_bank;
            enq_row   <= head_row;
            enq_col   <= head_col;
        end
    end

    assign busy = |pending;

endmodule
