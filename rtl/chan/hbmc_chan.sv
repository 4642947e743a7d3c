// Channel partition

module hbmc_chan #(
    parameter int QUEUE_DEPTH = 24
) (
    input  logic        fclk,
    input  logic        pclk,
    input  logic        rclk,
    input  logic        rst_fclk_n,
    input  logic        rst_pclk_n,
    input  logic        rst_rclk_n,
    input  logic        test_mode,
    // scan_en only drives the clock gates that synthesis inserts.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    // Scan chains are stitched after placement, so the inputs stay open here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_in0,
    input  logic        scan_in1,
    input  logic        scan_in2,
    input  logic        scan_in3,
    input  logic        scan_in4,
    input  logic        scan_in5,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        scan_out0,
    output logic        scan_out1,
    output logic        scan_out2,
    output logic        scan_out3,
    output logic        scan_out4,
    output logic        scan_out5,

    input  logic        line_valid,
    input  logic        line_write,
    input  logic [1:0]  line_mask,
    input  logic [5:0]  line_slot,
    input  logic [4:0]  line_bank,
    input  logic [14:0] line_row,
    input  logic [4:0]  line_col,
    output logic        line_credit,
    output logic        line_open,
    output logic        line_idle,

    output logic [1:0]  cmd_row_valid,
    output logic [3:0]  cmd_row_op,
    output logic [9:0]  cmd_row_bank,
    output logic [29:0] cmd_row_addr,
    output logic [1:0]  cmd_col_valid,
    output logic [1:0]  cmd_col_write,
    output logic [9:0]  cmd_col_bank,
    output logic [9:0]  cmd_col_addr,

    output logic [1:0]  tag_valid,
    output logic [1:0]  tag_write,
    output logic [11:0] tag_slot,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic        ring_in_ack,
    input  logic [15:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic        ring_out_ack,
    output logic [15:0] ring_out_addr,
    output logic [31:0] ring_out_data
);

    localparam int LINE_WIDTH = 1 + 2 + 6 + 5 + 15 + 5;

    logic                  fclk_rst_n;
    logic                  pclk_rst_n;
    logic                  rclk_rst_n;

    logic                  line_valid_q;
    logic                  line_write_q;
    logic [1:0]            line_mask_q;
    logic [5:0]            line_slot_q;
    logic [4:0]            line_bank_q;
    logic [14:0]           line_row_q;
    logic [4:0]            line_col_q;
    logic [LINE_WIDTH-1:0] line_word;
    logic                  credit_q;

    // The sender counts credits and never writes into a full queue, so the
    // full flag has no use here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  queue_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  queue_freed;
    logic                  queue_wreset_n;
    logic                  queue_pop;
    logic [LINE_WIDTH-1:0] queue_head;
    logic                  queue_empty;
    logic                  queue_rreset_n;
    logic                  flush;

    logic                  head_write;
    logic [1:0]            head_mask;
    logic [5:0]            head_slot;
    logic [4:0]            head_bank;
    logic [14:0]           head_row;
    logic [4:0]            head_col;

    logic                  split_busy;
    logic [1:0]            enq_ready;
    logic [1:0]            enq_valid;
    logic                  enq_write;
    logic [5:0]            enq_slot;
    logic [4:0]            enq_bank;
    logic [14:0]           enq_row;
    logic [4:0]            enq_col;

    logic [1:0]            row_valid;
    logic [1:0]            col_valid;
    logic [1:0][5:0]       occupancy;
    logic [1:0]            sched_empty;
    logic [1:0]            sched_recovering;

    logic                  reg_req;
    logic                  reg_write;
    logic [11:0]           reg_addr;
    logic [31:0]           reg_wdata;
    logic                  reg_ack;
    logic [31:0]           reg_rdata;

    logic                  enable;
    logic                  refresh_en;
    logic [5:0]            t_rcd;
    logic [5:0]            t_rp;
    logic [5:0]            t_ras;
    logic [5:0]            t_rtp;
    logic [5:0]            t_wr;
    logic [5:0]            t_rrd_s;
    logic [5:0]            t_rrd_l;
    logic [5:0]            t_faw;
    logic [5:0]            t_ccd_s;
    logic [5:0]            t_ccd_l;
    logic [5:0]            t_wtr_s;
    logic [5:0]            t_wtr_l;
    logic [5:0]            t_rtw;
    logic [7:0]            t_rfc;
    logic [15:0]           recovery;
    logic [11:0]           t_refi;
    logic [7:0]            age_limit;

    logic                  open_q;
    logic                  idle_q;
    logic                  open_sync;
    logic                  idle_sync;

    // Reset synchronizers
    hbmc_reset_sync u_fclk_reset (
        .clk       (fclk),
        .rst_in_n  (rst_fclk_n),
        .test_mode (test_mode),
        .rst_out_n (fclk_rst_n)
    );

    hbmc_reset_sync u_pclk_reset (
        .clk       (pclk),
        .rst_in_n  (rst_pclk_n),
        .test_mode (test_mode),
        .rst_out_n (pclk_rst_n)
    );

    hbmc_reset_sync u_rclk_reset (
        .clk       (rclk),
        .rst_in_n  (rst_rclk_n),
        .test_mode (test_mode),
        .rst_out_n (rclk_rst_n)
    );

    // Register the line input
    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            line_valid_q <= 1'b0;
        end else begin
            line_valid_q <= line_valid;
        end
    end

    always_ff @(posedge fclk) begin
        line_write_q <= line_write;
        line_mask_q  <= line_mask;
        line_slot_q  <= line_slot;
        line_bank_q  <= line_bank;
        line_row_q   <= line_row;
        line_col_q   <= line_col;
    end

    assign line_word = {line_write_q, line_mask_q, line_slot_q, line_bank_q, line_row_q, line_col_q};

    // Input queue
    hbmc_async_fifo #(
        .WIDTH      (LINE_WIDTH),
        .DEPTH_LOG2 (5)
    ) u_queue (
        .wclk     (fclk),
        .wrst_n   (fclk_rst_n),
        .wen      (line_valid_q),
        .wdata    (line_word),
        .wfull    (queue_full),
        .wfreed   (queue_freed),
        .wreset_n (queue_wreset_n),
        .rclk     (pclk),
        .rrst_n   (pclk_rst_n),
        .ren      (queue_pop),
        .rdata    (queue_head),
        .rempty   (queue_empty),
        .rreset_n (queue_rreset_n)
    );

    // Return credits
    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= queue_freed;
        end
    end

    assign line_credit = credit_q & queue_wreset_n;

    // Flush both queues while either side of the input queue is in reset
    assign flush = ~queue_rreset_n;

    // Split the head line
    // The splitter registers the line, so the queue read and the enqueue
    // look-ups in the schedulers fall in separate pclk cycles.
    assign {head_write, head_mask, head_slot, head_bank, head_row, head_col} = queue_head;

    hbmc_split u_split (
        .clk        (pclk),
        .rst_n      (pclk_rst_n),
        .flush      (flush),
        .head_valid (~queue_empty),
        .head_write (head_write),
        .head_mask  (head_mask),
        .head_slot  (head_slot),
        .head_bank  (head_bank),
        .head_row   (head_row),
        .head_col   (head_col),
        .head_pop   (queue_pop),
        .enq_ready  (enq_ready),
        .enq_valid  (enq_valid),
        .enq_write  (enq_write),
        .enq_slot   (enq_slot),
        .enq_bank   (enq_bank),
        .enq_row    (enq_row),
        .enq_col    (enq_col),
        .busy       (split_busy)
    );

    // Pseudo-channel schedulers
    for (genvar p = 0; p < 2; p++) begin : g_pc
        hbmc_pc_sched #(
            .QUEUE_DEPTH (QUEUE_DEPTH)
        ) u_sched (
            .clk        (pclk),
            .rst_n      (pclk_rst_n),
            .enq_ready  (enq_ready[p]),
            .enq_valid  (enq_valid[p]),
            .enq_write  (enq_write),
            .enq_slot   (enq_slot),
            .enq_bank   (enq_bank),
            .enq_row    (enq_row),
            .enq_col    (enq_col),
            .flush      (flush),
            .refresh_en (refresh_en),
            .t_rcd      (t_rcd),
            .t_rp       (t_rp),
            .t_ras      (t_ras),
            .t_rtp      (t_rtp),
            .t_wr       (t_wr),
            .t_rrd_s    (t_rrd_s),
            .t_rrd_l    (t_rrd_l),
            .t_faw      (t_faw),
            .t_ccd_s    (t_ccd_s),
            .t_ccd_l    (t_ccd_l),
            .t_wtr_s    (t_wtr_s),
            .t_wtr_l    (t_wtr_l),
            .t_rtw      (t_rtw),
            .t_rfc      (t_rfc),
            .recovery   (recovery),
            .t_refi     (t_refi),
            .age_limit  (age_limit),
            .row_valid  (row_valid[p]),
            .row_op     (cmd_row_op[p*2 +: 2]),
            .row_bank   (cmd_row_bank[p*5 +: 5]),
            .row_addr   (cmd_row_addr[p*15 +: 15]),
            .col_valid  (col_valid[p]),
            .col_write  (cmd_col_write[p]),
            .col_bank   (cmd_col_bank[p*5 +: 5]),
            .col_addr   (cmd_col_addr[p*5 +: 5]),
            .tag_slot   (tag_slot[p*6 +: 6]),
            .occupancy  (occupancy[p]),
            .empty      (sched_empty[p]),
            .recovering (sched_recovering[p])
        );
    end

    // Gate the command and tag valids with the pclk reset
    assign cmd_row_valid = row_valid & {2{pclk_rst_n}};
    assign cmd_col_valid = col_valid & {2{pclk_rst_n}};
    assign tag_valid     = cmd_col_valid;
    assign tag_write     = cmd_col_write;

    // Register ring
    hbmc_ring_node u_ring_node (
        .clk       (rclk),
        .rst_n     (rclk_rst_n),
        .in_valid  (ring_in_valid),
        .in_write  (ring_in_write),
        .in_ack    (ring_in_ack),
        .in_addr   (ring_in_addr),
        .in_data   (ring_in_data),
        .out_valid (ring_out_valid),
        .out_write (ring_out_write),
        .out_ack   (ring_out_ack),
        .out_addr  (ring_out_addr),
        .out_data  (ring_out_data),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    hbmc_chan_regs u_regs (
        .clk        (pclk),
        .rst_n      (pclk_rst_n),
        .req        (reg_req),
        .write      (reg_write),
        .addr       (reg_addr),
        .wdata      (reg_wdata),
        .ack        (reg_ack),
        .rdata      (reg_rdata),
        .enable     (enable),
        .refresh_en (refresh_en),
        .t_rcd      (t_rcd),
        .t_rp       (t_rp),
        .t_ras      (t_ras),
        .t_rtp      (t_rtp),
        .t_wr       (t_wr),
        .t_rrd_s    (t_rrd_s),
        .t_rrd_l    (t_rrd_l),
        .t_faw      (t_faw),
        .t_ccd_s    (t_ccd_s),
        .t_ccd_l    (t_ccd_l),
        .t_wtr_s    (t_wtr_s),
        .t_wtr_l    (t_wtr_l),
        .t_rtw      (t_rtw),
        .t_rfc      (t_rfc),
        .recovery   (recovery),
        .t_refi     (t_refi),
        .age_limit  (age_limit),
        .occupancy0 (occupancy[0]),
        .occupancy1 (occupancy[1]),
        .recovering (|sched_recovering)
    );

    // Channel state towards fclk
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            open_q <= 1'b0;
        end else begin
            open_q <= enable;
        end
    end

    always_ff @(posedge pclk) begin
        idle_q <= queue_empty & ~split_busy & (&sched_empty);
    end

    hbmc_sync #(.WIDTH(2)) u_state_sync (
        .clk (fclk),
        .d   ({open_q, idle_q}),
        .q   ({open_sync, idle_sync})
    );

    // The channel reads closed and busy until the input queue's write side
    // is out of reset, so no line is sent into a queue that would drop it.
    assign line_open = open_sync & queue_wreset_n;
    assign line_idle = idle_sync & queue_wreset_n;

    // Scan outputs
    assign scan_out0 = 1'b0;
    assign scan_out1 = 1'b0;
    assign scan_out2 = 1'b0;
    assign scan_out3 = 1'b0;
    assign scan_out4 = 1'b0;
    assign scan_out5 = 1'b0;

endmodule
