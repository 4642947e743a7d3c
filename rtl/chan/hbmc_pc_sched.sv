// Pseudo-channel scheduler

module hbmc_pc_sched #(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    output logic        enq_ready,
    input  logic        enq_valid,
    input  logic        enq_write,
    input  logic [5:0]  enq_slot,
    input  logic [4:0]  enq_bank,
    input  logic [14:0] enq_row,
    input  logic [4:0]  enq_col,
    input  logic        flush,

    input  logic        refresh_en,
    input  logic [5:0]  t_rcd,
    input  logic [5:0]  t_rp,
    input  logic [5:0]  t_ras,
    input  logic [5:0]  t_rtp,
    input  logic [5:0]  t_wr,
    input  logic [5:0]  t_rrd_s,
    input  logic [5:0]  t_rrd_l,
    input  logic [5:0]  t_faw,
    input  logic [5:0]  t_ccd_s,
    input  logic [5:0]  t_ccd_l,
    input  logic [5:0]  t_wtr_s,
    input  logic [5:0]  t_wtr_l,
    input  logic [5:0]  t_rtw,
    input  logic [7:0]  t_rfc,
    input  logic [15:0] recovery,
    input  logic [11:0] t_refi,
    input  logic [7:0]  age_limit,

    output logic        row_valid,
    output logic [1:0]  row_op,
    output logic [4:0]  row_bank,
    output logic [14:0] row_addr,
    output logic        col_valid,
    output logic        col_write,
    output logic [4:0]  col_bank,
    output logic [4:0]  col_addr,
    output logic [5:0]  tag_slot,

    output logic [5:0]  occupancy,
    output logic        empty,
    output logic        recovering
);

    // Bank state
    logic [31:0]            bank_open;
    logic [31:0][14:0]      bank_row;
    logic [31:0]            bank_col_ok;
    logic [7:0]             group_read_ok;
    logic [7:0]             group_write_ok;
    logic [31:0]            bank_row_ok;
    logic [31:0]            bank_pre_ok;
    logic [31:0]            bank_refresh_block;
    logic                   refresh_valid;
    logic                   refresh_pre;
    logic [4:0]             refresh_bank;
    logic                   prea_now;
    logic [QUEUE_DEPTH-1:0] act_match;
    logic                   enq_fire;
    logic                   enq_hit;

    hbmc_bank_state #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_state (
        .clk            (clk),
        .rst_n          (rst_n),
        .refresh_en     (refresh_en),
        .t_rcd          (t_rcd),
        .t_rp           (t_rp),
        .t_ras          (t_ras),
        .t_rtp          (t_rtp),
        .t_wr           (t_wr),
        .t_rrd_s        (t_rrd_s),
        .t_rrd_l        (t_rrd_l),
        .t_faw          (t_faw),
        .t_ccd_s        (t_ccd_s),
        .t_ccd_l        (t_ccd_l),
        .t_wtr_s        (t_wtr_s),
        .t_wtr_l        (t_wtr_l),
        .t_rtw          (t_rtw),
        .t_rfc          (t_rfc),
        .recovery       (recovery),
        .t_refi         (t_refi),
        .row_valid      (row_valid),
        .row_op         (row_op),
        .row_bank       (row_bank),
        .row_addr       (row_addr),
        .col_valid      (col_valid),
        .col_write      (col_write),
        .col_bank       (col_bank),
        .act_match      (act_match),
        .enq_fire       (enq_fire),
        .enq_hit        (enq_hit),
        .enq_bank       (enq_bank),
        .flush          (flush),
        .bank_open      (bank_open),
        .bank_row       (bank_row),
        .bank_col_ok    (bank_col_ok),
        .group_read_ok  (group_read_ok),
        .group_write_ok (group_write_ok),
        .bank_row_ok    (bank_row_ok),
        .bank_pre_ok    (bank_pre_ok),
        .bank_refresh_block (bank_refresh_block),
        .refresh_valid  (refresh_valid),
        .refresh_pre    (refresh_pre),
        .refresh_bank   (refresh_bank),
        .prea_now       (prea_now),
        .recovering     (recovering)
    );

    // Command queue
    logic [QUEUE_DEPTH-1:0]                  leave;
    logic                                    column_fire;
    logic [QUEUE_DEPTH-1:0]                  entry_valid;
    logic [QUEUE_DEPTH-1:0]                  entry_hit;
    logic [QUEUE_DEPTH-1:0]                  entry_open;
    logic [QUEUE_DEPTH-1:0]                  entry_col_ok;
    logic [QUEUE_DEPTH-1:0]                  entry_row_ok;
    logic [QUEUE_DEPTH-1:0]                  entry_ordered;
    logic [QUEUE_DEPTH-1:0]                  entry_write;
    logic [QUEUE_DEPTH-1:0][5:0]             entry_slot;
    logic [QUEUE_DEPTH-1:0][4:0]             entry_bank;
    logic [QUEUE_DEPTH-1:0][14:0]            entry_row;
    logic [QUEUE_DEPTH-1:0][4:0]             entry_col;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_ahead;
    logic [QUEUE_DEPTH-1:0]                  oldest;
    logic                                    hold;
    logic                                    oldest_pre_ok;

    hbmc_cmd_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .enq_ready      (enq_ready),
        .enq_valid      (enq_valid),
        .enq_write      (enq_write),
        .enq_slot       (enq_slot),
        .enq_bank       (enq_bank),
        .enq_row        (enq_row),
        .enq_col        (enq_col),
        .flush          (flush),
        .age_limit      (age_limit),
        .row_valid      (row_valid),
        .row_op         (row_op),
        .row_bank       (row_bank),
        .row_addr       (row_addr),
        .bank_open      (bank_open),
        .bank_row       (bank_row),
        .bank_col_ok    (bank_col_ok),
        .group_read_ok  (group_read_ok),
        .group_write_ok (group_write_ok),
        .bank_row_ok    (bank_row_ok),
        .bank_pre_ok    (bank_pre_ok),
        .bank_refresh_block (bank_refresh_block),
        .leave          (leave),
        .column_fire    (column_fire),
        .entry_valid    (entry_valid),
        .entry_hit      (entry_hit),
        .entry_open     (entry_open),
        .entry_col_ok   (entry_col_ok),
        .entry_row_ok   (entry_row_ok),
        .entry_ordered  (entry_ordered),
        .entry_write    (entry_write),
        .entry_slot     (entry_slot),
        .entry_bank     (entry_bank),
        .entry_row      (entry_row),
        .entry_col      (entry_col),
        .entry_ahead    (entry_ahead),
        .oldest         (oldest),
        .hold           (hold),
        .oldest_pre_ok  (oldest_pre_ok),
        .act_match      (act_match),
        .enq_fire       (enq_fire),
        .enq_hit        (enq_hit),
        .occupancy      (occupancy),
        .empty          (empty)
    );

    // Pick
    hbmc_pick #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_pick (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .recovering    (recovering),
        .prea_now      (prea_now),
        .t_ccd_s       (t_ccd_s),
        .entry_valid   (entry_valid),
        .entry_hit     (entry_hit),
        .entry_open    (entry_open),
        .entry_col_ok  (entry_col_ok),
        .entry_row_ok  (entry_row_ok),
        .entry_ordered (entry_ordered),
        .entry_write   (entry_write),
        .entry_slot    (entry_slot),
        .entry_bank    (entry_bank),
        .entry_row     (entry_row),
        .entry_col     (entry_col),
        .entry_ahead   (entry_ahead),
        .oldest        (oldest),
        .hold          (hold),
        .oldest_pre_ok (oldest_pre_ok),
        .refresh_valid (refresh_valid),
        .refresh_pre   (refresh_pre),
        .refresh_bank  (refresh_bank),
        .leave         (leave),
        .column_fire   (column_fire),
        .row_valid     (row_valid),
        .row_op        (row_op),
        .row_bank      (row_bank),
        .row_addr      (row_addr),
        .col_valid     (col_valid),
        .col_write     (col_write),
        .col_bank      (col_bank),
        .col_addr      (col_addr),
        .tag_slot      (tag_slot)
    );

endmodule
