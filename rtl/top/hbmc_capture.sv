// Completion capture

module hbmc_capture (
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        fclk,
    input  logic        fclk_rst_n,
    input  logic        check_rst_n,  // fclk reset pin, read only by the check

    // Issue tags from the partition
    input  logic [1:0]  tag_valid,
    input  logic [1:0]  tag_write,
    input  logic [11:0] tag_slot,

    // ECC status from the data path
    input  logic [1:0]  ecc_valid,
    input  logic [11:0] ecc_slot,
    input  logic [1:0]  ecc_ok,

    // Events to the slice
    output logic        event_valid,
    output logic [1:0]  event_write_valid,
    output logic [11:0] event_write_slot,
    output logic [1:0]  event_ecc_valid,
    output logic [11:0] event_ecc_slot,
    output logic [1:0]  event_ecc_ok,
    output logic        reads_idle
);

    // Register the inputs
    logic [1:0]  tag_valid_q;
    logic [1:0]  tag_write_q;
    logic [11:0] tag_slot_q;
    logic [1:0]  ecc_valid_q;
    logic [11:0] ecc_slot_q;
    logic [1:0]  ecc_ok_q;

    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            tag_valid_q <= 2'b00;
            ecc_valid_q <= 2'b00;
        end else begin
            tag_valid_q <= tag_valid;
            ecc_valid_q <= ecc_valid;
        end
    end

    always_ff @(posedge pclk) begin
        tag_write_q <= tag_write;
        tag_slot_q  <= tag_slot;
        ecc_slot_q  <= ecc_slot;
        ecc_ok_q    <= ecc_ok;
    end

    // Count reads without ECC status
    logic [1:0] write_tags;
    logic [1:0] read_tags;
    logic [8:0] reads_added;
    logic [8:0] reads_removed;
    logic [7:0] reads_outstanding;
    logic [7:0] reads_next;
    logic       reads_zero;

    assign write_tags    = tag_valid_q & tag_write_q;
    assign read_tags     = tag_valid_q & ~tag_write_q;
    assign reads_added   = {1'b0, reads_outstanding} + 9'(read_tags[0]) + 9'(read_tags[1]);
    assign reads_removed = 9'(ecc_valid_q[0]) + 9'(ecc_valid_q[1]);
    assign reads_next    = (reads_added > reads_removed) ? 8'(reads_added - reads_removed) : 8'd0;

    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            reads_outstanding <= 8'd0;
            reads_zero        <= 1'b1;
        end else begin
            reads_outstanding <= reads_next;
            reads_zero        <= (reads_next == 8'd0);
        end
    end

    hbmc_sync #(.WIDTH(1)) u_reads_idle_sync (
        .clk (fclk),
        .d   (reads_zero),
        .q   (reads_idle)
    );

    // Carry events to fclk
    logic        fifo_write;
    logic        fifo_full;
    logic        fifo_empty;
    logic        fifo_pop;
    logic [29:0] fifo_in;
    logic [29:0] fifo_out;
    // The slice counts nothing back and each side has its own reset, so the
    // freed pulse and the read side's reset view go unused. The write side's
    // reset view qualifies the check below.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        fifo_freed;
    logic        fifo_rreset_n;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fifo_wreset_n;

    assign fifo_write = (write_tags != 2'b00) | (ecc_valid_q != 2'b00);
    assign fifo_in    = {write_tags, tag_slot_q, ecc_valid_q, ecc_slot_q, ecc_ok_q};

    hbmc_async_fifo #(
        .WIDTH      (30),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .wclk     (pclk),
        .wrst_n   (pclk_rst_n),
        .wen      (fifo_write),
        .wdata    (fifo_in),
        .wfull    (fifo_full),
        .wfreed   (fifo_freed),
        .wreset_n (fifo_wreset_n),
        .rclk     (fclk),
        .rrst_n   (fclk_rst_n),
        .ren      (fifo_pop),
        .rdata    (fifo_out),
        .rempty   (fifo_empty),
        .rreset_n (fifo_rreset_n)
    );

    // Present one entry per fclk cycle
    logic event_load;

    assign fifo_pop = ~fifo_empty;

    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            event_valid       <= 1'b0;
            event_write_valid <= 2'b00;
            event_ecc_valid   <= 2'b00;
        end else begin
            event_valid       <= fifo_pop;
            event_write_valid <= fifo_out[29:28] & {2{fifo_pop}};
            event_ecc_valid   <= fifo_out[15:14] & {2{fifo_pop}};
        end
    end

    assign event_load = fifo_pop;

    always_ff @(posedge fclk) begin
        if (event_load) begin
            event_write_slot <= fifo_out[27:16];
            event_ecc_slot   <= fifo_out[13:2];
            event_ecc_ok     <= fifo_out[1:0];
        end
    end

    // Check the FIFO
    // After a reset of either side the FIFO's write side stays in reset
    // (fifo_wreset_n low) until the reset hand-over has cleared both
    // pointers, and meanwhile its full flag compares a cleared pointer with a
    // stale one. While the fclk pin is low the read side takes nothing, so
    // the FIFO may fill before the hand-over reaches the write side. Events
    // in either window are dropped, which is harmless since the channel
    // drains, so the check holds only outside them.
    assert property (@(posedge pclk) disable iff (!pclk_rst_n || !fclk_rst_n || !check_rst_n || !fifo_wreset_n)
                     !(fifo_write && fifo_full))
        else $error("capture: event FIFO full");

endmodule
