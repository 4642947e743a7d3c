// Line splitter

module hbmc_split (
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
    output logic [4:0]  enq_col
);

    // Wait for every named pseudo-channel
    assign head_pop = head_valid & &(~head_mask | enq_ready);

    // Enqueue one half per mask bit
    assign enq_valid = {2{head_pop}} & head_mask;
    assign enq_write = head_write;
    assign enq_slot  = head_slot;
    assign enq_bank  = head_bank;
    assign enq_row   = head_row;
    assign enq_col   = head_col;

endmodule
