// Column and row slot pick

module hbmc_pick #(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   flush,
    input  logic                                   recovering,
    input  logic                                   prea_now,
    input  logic [5:0]                             t_ccd_s,

    // Entries
    input  logic [QUEUE_DEPTH-1:0]                 entry_valid,
    input  logic [QUEUE_DEPTH-1:0]                 entry_hit,
    input  logic [QUEUE_DEPTH-1:0]                 entry_open,
    input  logic [QUEUE_DEPTH-1:0]                 entry_col_ok,
    input  logic [QUEUE_DEPTH-1:0]                 entry_row_ok,
    input  logic [QUEUE_DEPTH-1:0]                 entry_ordered,
    input  logic [QUEUE_DEPTH-1:0]                 entry_write,
    input  logic [QUEUE_DEPTH-1:0][5:0]            entry_slot,
    input  logic [QUEUE_DEPTH-1:0][4:0]            entry_bank,
    input  logic [QUEUE_DEPTH-1:0][14:0]           entry_row,
    input  logic [QUEUE_DEPTH-1:0][4:0]            entry_col,
    input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_ahead,
    input  logic [QUEUE_DEPTH-1:0]                 oldest,
    input  logic                                   hold,
    input  logic                                   oldest_pre_ok,

    // Refresh candidate
    input  logic                                   refresh_valid,
    input  logic                                   refresh_pre,
    input  logic [4:0]                             refresh_bank,

    // Column pick for the queue
    output logic [QUEUE_DEPTH-1:0]                 leave,
    output logic                                   column_fire,

    // Command slots
    output logic                                   row_valid,
    output logic [1:0]                             row_op,
    output logic [4:0]                             row_bank,
    output logic [14:0]                            row_addr,
    output logic                                   col_valid,
    output logic                                   col_write,
    output logic [4:0]                             col_bank,
    output logic [4:0]                             col_addr,
    output logic [5:0]                             tag_slot
);

    localparam logic [1:0] OP_ACT  = 2'd0;
    localparam logic [1:0] OP_PRE  = 2'd1;
    localparam logic [1:0] OP_PREA = 2'd2;
    localparam logic [1:0] OP_REF  = 2'd3;

    // Commands issued at the last edge
    // The ready bits in the queue do not see these yet, so every entry that
    // they touch sits out this cycle. A rule of one cycle in the masked scope
    // therefore spaces its commands by two.
    logic       row_act;
    logic       row_one_bank;
    logic       row_every_bank;
    logic       col_every_group;
    logic [2:0] col_group;
    logic       pick_open;

    assign row_act         = row_valid & (row_op == OP_ACT);
    assign row_one_bank    = row_valid & (row_op != OP_PREA);
    assign row_every_bank  = row_valid & (row_op == OP_PREA);
    assign col_group       = {col_bank[4], col_bank[1:0]};
    assign pick_open       = ~recovering & ~row_every_bank;

    // Hold back every column entry when tCCD_S is above one, not only the group
    assign col_every_group = col_valid & (t_ccd_s > 6'd1);

    // Eligible entries
    // The two slots never meet on one bank: ACT needs a closed bank, a PRE
    // waits until no entry hits the open row, and a new entry's ready bits
    // start at 0. The held oldest entry may close its bank over hits, but
    // then no other entry is allowed.
    logic [QUEUE_DEPTH-1:0] col_eligible;
    logic [QUEUE_DEPTH-1:0] row_eligible;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic allowed;
        logic touched;
        logic col_masked;
        logic row_masked;

        assign touched    = row_one_bank & (entry_bank[i] == row_bank);
        assign allowed    = entry_valid[i] & pick_open & ~touched
                          & ((~hold & ~entry_ordered[i]) | oldest[i]);
        assign col_masked = col_valid & (col_every_group
                                         | ({entry_bank[i][4], entry_bank[i][1:0]} == col_group)
                                         | (entry_write[i] != col_write));
        assign row_masked = (col_valid & (entry_bank[i] == col_bank)) | (row_act & ~entry_open[i]);

        assign col_eligible[i] = allowed & entry_hit[i] & entry_col_ok[i] & ~col_masked;
        assign row_eligible[i] = allowed & ~entry_hit[i] & ~row_masked
                               & (entry_row_ok[i] | (oldest[i] & hold & oldest_pre_ok));
    end

    // Oldest eligible entry per slot
    logic [QUEUE_DEPTH-1:0] col_winner;
    logic [QUEUE_DEPTH-1:0] row_winner;

    hbmc_age_select #(
        .DEPTH (QUEUE_DEPTH)
    ) u_col_select (
        .eligible (col_eligible),
        .ahead    (entry_ahead),
        .winner   (col_winner)
    );

    hbmc_age_select #(
        .DEPTH (QUEUE_DEPTH)
    ) u_row_select (
        .eligible (row_eligible),
        .ahead    (entry_ahead),
        .winner   (row_winner)
    );

    assign leave       = col_winner;
    assign column_fire = |col_eligible & ~flush;

    // Read the winners' fields
    logic        win_write;
    logic [4:0]  win_col_bank;
    logic [4:0]  win_col_addr;
    logic [5:0]  win_slot;
    logic        win_open;
    logic [4:0]  win_row_bank;
    logic [14:0] win_row_addr;

    always_comb begin
        win_write    = 1'b0;
        win_col_bank = '0;
        win_col_addr = '0;
        win_slot     = '0;
        win_open     = 1'b0;
        win_row_bank = '0;
        win_row_addr = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            win_write    = win_write    | (entry_write[i] & col_winner[i]);
            win_col_bank = win_col_bank | (entry_bank[i] & {5{col_winner[i]}});
            win_col_addr = win_col_addr | (entry_col[i] & {5{col_winner[i]}});
            win_slot     = win_slot     | (entry_slot[i] & {6{col_winner[i]}});
            win_open     = win_open     | (entry_open[i] & row_winner[i]);
            win_row_bank = win_row_bank | (entry_bank[i] & {5{row_winner[i]}});
            win_row_addr = win_row_addr | (entry_row[i] & {15{row_winner[i]}});
        end
    end

    // Give refresh the row slot first
    logic refresh_fire;
    logic entry_row_fire;

    assign refresh_fire   = refresh_valid & pick_open
                          & ~(row_one_bank & (refresh_bank == row_bank))
                          & ~(col_valid & (refresh_bank == col_bank));
    assign entry_row_fire = |row_eligible & ~flush & ~refresh_fire;

    // Output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_op    <= OP_ACT;
            row_bank  <= '0;
            row_addr  <= '0;
            col_valid <= 1'b0;
            col_write <= 1'b0;
            col_bank  <= '0;
            col_addr  <= '0;
            tag_slot  <= '0;
        end else begin
            row_valid <= prea_now | refresh_fire | entry_row_fire;
            if (prea_now) begin
                row_op   <= OP_PREA;
                row_bank <= '0;
                row_addr <= '0;
            end else if (refresh_fire) begin
                row_op   <= refresh_pre ? OP_PRE : OP_REF;
                row_bank <= refresh_bank;
                row_addr <= '0;
            end else if (entry_row_fire) begin
                row_op   <= win_open ? OP_PRE : OP_ACT;
                row_bank <= win_row_bank;
                row_addr <= win_open ? '0 : win_row_addr;
            end else begin
                row_op   <= OP_ACT;
                row_bank <= '0;
                row_addr <= '0;
            end
            col_valid <= column_fire;
            col_write <= win_write;
            col_bank  <= win_col_bank;
            col_addr  <= win_col_addr;
            tag_slot  <= win_slot;
        end
    end

endmodule
