// Join slot state

module hbmc_slice_slot (
    input  logic       clk,
    input  logic       rst_n,

    // Pool and allocation
    input  logic       push,
    input  logic       allocate,
    input  logic       allocate_line,
    input  logic [1:0] allocate_status,
    input  logic       allocate_write,
    input  logic [1:0] allocate_mask,
    input  logic [1:0] retry_limit,
    input  logic       release_done,

    // Channel events
    input  logic       write_granted,
    input  logic       chan_abort,

    // Completion events per half
    input  logic [1:0] write_tag,
    input  logic [1:0] ecc_hit,
    input  logic [1:0] ecc_ok,

    // Replay engine
    input  logic       replay_hit,
    input  logic [1:0] replay_clear,
    input  logic       replay_cancel,

    // State
    output logic       free,
    output logic       pushed,
    output logic       busy,
    output logic       complete,
    output logic       replay_candidate,
    output logic [1:0] replay_pending,
    output logic       write_seen,
    output logic [1:0] mask,
    output logic [1:0] status
);

    // A half is done when it needs nothing more. A free or complete slot
    // has both halves done and takes no event, and a free slot that has
    // been offered to the crossbar is marked by pending bit 0.
    logic       write;
    logic [1:0] done;
    logic [1:0] retries_left;
    logic [1:0] outstanding;
    logic [1:0] read_event;
    logic [1:0] read_fail;
    logic [1:0] give_up;
    logic [1:0] replay_now;
    logic       poison;
    logic       abort_slot;
    logic       update;
    logic       record_load;

    // Match events against the halves still outstanding
    assign outstanding = ~done & ~replay_pending;
    assign read_event  = ecc_hit & outstanding & {2{~write}};
    assign read_fail   = read_event & ~ecc_ok;

    // Decide between replay and poison
    // Two fails in one cycle are taken as if half 0's came first: half 1
    // gives up when half 0's replay takes the last one left.
    assign give_up[0] = write_seen | (retries_left == 2'd0);
    assign give_up[1] = give_up[0] | (read_fail[0] & (retries_left == 2'd1));
    assign replay_now = read_fail & ~give_up;
    assign poison     = (|(read_fail & give_up)) | (replay_hit & replay_cancel);
    assign abort_slot = chan_abort & busy & ~complete;

    // Enable the slot's flops
    assign update = ~rst_n | push | allocate | release_done | chan_abort | write_granted
                  | (|write_tag) | (|ecc_hit) | replay_hit;

    assign record_load = allocate;

    // Update the control flops
    always_ff @(posedge clk) begin
        if (update) begin
            if (!rst_n) begin
                busy           <= 1'b0;
                done           <= 2'b11;
                replay_pending <= 2'b00;
            end else if (allocate) begin
                busy           <= 1'b1;
                done           <= ~allocate_mask | {2{~allocate_line}};
                replay_pending <= 2'b00;
            end else begin
                busy           <= busy & ~release_done;
                done           <= done | (write_tag & outstanding) | (read_event & ecc_ok)
                                | (read_fail & give_up) | ({2{replay_hit & replay_cancel}} & replay_clear)
                                | {2{abort_slot}};
                replay_pending <= (replay_pending & ~({2{replay_hit}} & replay_clear) & ~{2{abort_slot}})
                                | replay_now | {1'b0, push};
            end
        end
    end

    // Update the line record
    // These flops have no reset, because allocation sets every one of them
    // before it is read.
    always_ff @(posedge clk) begin
        if (update) begin
            if (allocate) begin
                retries_left <= retry_limit;
                write_seen   <= 1'b0;
                status       <= allocate_status;
            end else begin
                retries_left <= retries_left - 2'(replay_now[0]) - 2'(replay_now[1]);
                write_seen   <= write_seen | write_granted;
                status       <= status | {abort_slot, abort_slot | poison};
            end
        end
    end

    // Capture the write bit and mask
    always_ff @(posedge clk) begin
        if (record_load) begin
            write <= allocate_write;
            mask  <= allocate_mask;
        end
    end

    assign complete         = busy & (done == 2'b11);
    assign free             = ~busy & ~replay_pending[0];
    assign pushed           = ~busy & replay_pending[0];
    assign replay_candidate = busy & (replay_pending != 2'b00);

endmodule
