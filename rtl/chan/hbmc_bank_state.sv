// Bank state of one pseudo-channel

module hbmc_bank_state #(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   refresh_en,
    input  logic [5:0]             t_rcd,
    input  logic [5:0]             t_rp,
    input  logic [5:0]             t_ras,
    input  logic [5:0]             t_rtp,
    input  logic [5:0]             t_wr,
    input  logic [5:0]             t_rrd_s,
    input  logic [5:0]             t_rrd_l,
    input  logic [5:0]             t_faw,
    input  logic [5:0]             t_ccd_s,
    input  logic [5:0]             t_ccd_l,
    input  logic [5:0]             t_wtr_s,
    input  logic [5:0]             t_wtr_l,
    input  logic [5:0]             t_rtw,
    input  logic [7:0]             t_rfc,
    input  logic [15:0]            recovery,
    input  logic [11:0]            t_refi,

    // Commands in the output registers
    input  logic                   row_valid,
    input  logic [1:0]             row_op,
    input  logic [4:0]             row_bank,
    input  logic [14:0]            row_addr,
    input  logic                   col_valid,
    input  logic                   col_write,
    input  logic [4:0]             col_bank,

    // Queue events
    input  logic [QUEUE_DEPTH-1:0] act_match,
    input  logic                   enq_fire,
    input  logic                   enq_hit,
    input  logic [4:0]             enq_bank,
    input  logic                   flush,

    // Per-bank view after the commands in the output registers
    output logic [31:0]            bank_open,
    output logic [31:0][14:0]      bank_row,
    output logic [31:0]            bank_col_ok,
    output logic [7:0]             group_read_ok,
    output logic [7:0]             group_write_ok,
    output logic [31:0]            bank_row_ok,
    output logic [31:0]            bank_pre_ok,
    output logic [31:0]            bank_refresh_block,

    // Refresh candidate, recovery
    output logic                   refresh_valid,
    output logic                   refresh_pre,
    output logic [4:0]             refresh_bank,
    output logic                   prea_now,
    output logic                   recovering
);

    localparam logic [1:0] OP_ACT  = 2'd0;
    localparam logic [1:0] OP_PRE  = 2'd1;
    localparam logic [1:0] OP_PREA = 2'd2;
    localparam logic [1:0] OP_REF  = 2'd3;

    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

    // Issued commands
    logic        row_act;
    logic        row_prea;
    logic        row_ref;
    logic        row_close;
    logic [2:0]  row_group;
    logic [2:0]  col_group;
    logic [31:0] act_out;
    logic [31:0] close_out;
    logic [31:0] column_out;

    assign row_act   = row_valid & (row_op == OP_ACT);
    assign row_prea  = row_valid & (row_op == OP_PREA);
    assign row_ref   = row_valid & (row_op == OP_REF);
    assign row_close = row_valid & ((row_op == OP_PRE) | (row_op == OP_REF));
    assign row_group = {row_bank[4], row_bank[1:0]};
    assign col_group = {col_bank[4], col_bank[1:0]};

    for (genvar b = 0; b < 32; b++) begin : g_decode
        assign act_out[b]    = row_act & (row_bank == 5'(b));
        assign close_out[b]  = row_prea | (row_close & (row_bank == 5'(b)));
        assign column_out[b] = col_valid & (col_bank == 5'(b));
    end

    // Open flags
    logic [31:0] open;

    assign bank_open = act_out | (open & ~close_out);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= '0;
        end else begin
            open <= bank_open;
        end
    end

    // Per-bank rows and timers
    logic [7:0]  row_value;
    logic [7:0]  column_value;
    logic [31:0] rcd_ok;
    logic [31:0] row_wait_ok;

    always_comb begin
        case (row_op)
            OP_ACT:  row_value = {2'b00, t_ras};
            OP_REF:  row_value = t_rfc;
            default: row_value = {2'b00, t_rp};
        endcase
    end

    assign column_value = {2'b00, col_write ? t_wr : t_rtp};

    for (genvar b = 0; b < 32; b++) begin : g_bank
        logic        row_load;
        logic [14:0] row;

        assign row_load = act_out[b];

        always_ff @(posedge clk) begin
            if (row_load) begin
                row <= row_addr;
            end
        end

        assign bank_row[b] = row;

        hbmc_wait_timer #(
            .WIDTH  (6),
            .EXTEND (1'b0)
        ) u_rcd (
            .clk   (clk),
            .rst_n (rst_n),
            .start (act_out[b]),
            .value (t_rcd),
            .ready (rcd_ok[b])
        );

        // One timer serves PRE while the bank is open and ACT or REF while closed
        hbmc_wait_timer #(
            .WIDTH (8)
        ) u_row (
            .clk   (clk),
            .rst_n (rst_n),
            .start (act_out[b] | close_out[b] | column_out[b]),
            .value (column_out[b] ? column_value : row_value),
            .ready (row_wait_ok[b])
        );
    end

    // Banks waiting for a refresh or in tRFC
    logic [31:0] refreshing;

    for (genvar b = 0; b < 32; b++) begin : g_refreshing
        logic ref_out;

        assign ref_out = row_valid & (row_op == OP_REF) & (row_bank == 5'(b));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                refreshing[b] <= 1'b0;
            end else begin
                refreshing[b] <= ref_out | (refreshing[b] & ~row_wait_ok[b]);
            end
        end
    end

    // Bank group timers
    logic [7:0] ccd_ok;
    logic [7:0] wtr_ok;
    logic [7:0] rrd_ok;

    for (genvar g = 0; g < 8; g++) begin : g_group
        logic col_here;
        logic act_here;

        assign col_here = (col_group == 3'(g));
        assign act_here = (row_group == 3'(g));

        hbmc_wait_timer u_ccd (
            .clk   (clk),
            .rst_n (rst_n),
            .start (col_valid),
            .value (col_here ? t_ccd_l : t_ccd_s),
            .ready (ccd_ok[g])
        );

        hbmc_wait_timer u_wtr (
            .clk   (clk),
            .rst_n (rst_n),
            .start (col_valid & col_write),
            .value (col_here ? t_wtr_l : t_wtr_s),
            .ready (wtr_ok[g])
        );

        hbmc_wait_timer u_rrd (
            .clk   (clk),
            .rst_n (rst_n),
            .start (row_act),
            .value (act_here ? t_rrd_l : t_rrd_s),
            .ready (rrd_ok[g])
        );
    end

    // Read to write turnaround
    logic rtw_ok;

    hbmc_wait_timer u_rtw (
        .clk   (clk),
        .rst_n (rst_n),
        .start (col_valid & ~col_write),
        .value (t_rtw),
        .ready (rtw_ok)
    );

    // Four-activate window, one timer per ACT of the last four
    logic [1:0] faw_slot;
    logic [1:0] faw_slot_next;
    logic [3:0] faw_ok;

    assign faw_slot_next = faw_slot + {1'b0, row_act};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            faw_slot <= '0;
        end else begin
            faw_slot <= faw_slot_next;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_faw
        hbmc_wait_timer u_faw (
            .clk   (clk),
            .rst_n (rst_n),
            .start (row_act & (faw_slot == 2'(k))),
            .value (t_faw),
            .ready (faw_ok[k])
        );
    end

    // Recovery after reset
    logic [15:0] recovery_count;

    assign prea_now = recovering & (recovery_count >= recovery);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recovering     <= 1'b1;
            recovery_count <= 16'd1;
        end else if (recovering) begin
            recovering     <= ~prea_now;
            recovery_count <= recovery_count + 16'd1;
        end
    end

    // Refresh schedule
    // Banks fall due in turn on a free-running interval, so a late refresh
    // does not shift the next one. The turn steps through sid and ba before
    // bg, so that a sequential stream, which keeps one {sid, ba} busy across
    // its four bank groups, loses only one of its banks at a time to a
    // refresh. Of the due banks, the oldest one that can take its PRE or REF
    // now goes first, so a bank that waits for tRAS or tWR does not hold back
    // the banks due after it.
    logic        running;
    logic        falls_due;
    logic [11:0] interval_count;
    logic [4:0]  due_turn;
    logic [4:0]  due_bank;
    logic [4:0]  oldest_turn;
    logic [31:0] ready_by_turn;
    logic [63:0] ready_twice;
    logic [31:0] ready_from_oldest;
    logic [4:0]  ready_offset;
    logic [4:0]  refresh_turn;
    logic [4:0]  refresh_target;
    logic [31:0] due;
    logic [31:0] due_next;
    logic [31:0] due_set;
    logic [31:0] due_clear;

    assign running   = refresh_en & ~recovering;
    assign falls_due = running & (interval_count == '0);

    for (genvar b = 0; b < 32; b++) begin : g_due
        assign due_set[b]   = falls_due & (due_bank == 5'(b));
        assign due_clear[b] = row_ref & (row_bank == 5'(b));
    end

    assign due_next       = running ? ((due | due_set) & ~due_clear) : '0;
    assign due_bank       = {due_turn[2:0], due_turn[4:3]};

    // Due banks that can take a command, in turn order from the oldest. The
    // turn after the last one to fall due is the oldest that can still be due.
    for (genvar t = 0; t < 32; t++) begin : g_turn
        localparam int BANK = ((t % 8) * 4) + (t / 8);

        assign ready_by_turn[t] = due_next[BANK] & row_wait_ok[BANK];
    end

    assign oldest_turn       = due_turn + {4'd0, falls_due};
    assign ready_twice       = {ready_by_turn, ready_by_turn} >> oldest_turn;
    assign ready_from_oldest = ready_twice[31:0];

    always_comb begin
        ready_offset = '0;
        for (int t = 31; t >= 0; t--) begin
            if (ready_from_oldest[t]) begin
                ready_offset = 5'(t);
            end
        end
    end

    assign refresh_turn   = oldest_turn + ready_offset;
    assign refresh_target = {refresh_turn[2:0], refresh_turn[4:3]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            interval_count    <= '0;
            due_turn          <= '0;
            due               <= '0;
        end else begin
            due <= due_next;
            if (!running) begin
                interval_count    <= t_refi - 12'd1;
                due_turn          <= '0;
            end else begin
                interval_count    <= falls_due ? t_refi - 12'd1 : interval_count - 12'd1;
                due_turn          <= due_turn + {4'd0, falls_due};
            end
        end
    end

    // Register the refresh command for the chosen bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refresh_valid <= 1'b0;
            refresh_pre   <= 1'b0;
            refresh_bank  <= '0;
        end else begin
            refresh_valid <= |ready_by_turn;
            refresh_pre   <= bank_open[refresh_target];
            refresh_bank  <= refresh_target;
        end
    end

    // Row hits waiting per bank
    // A miss may close an open row only while no queued entry hits it. The
    // held oldest entry closes its bank regardless, so hits cannot starve it.
    logic [31:0][COUNT_WIDTH-1:0] hits;
    logic [COUNT_WIDTH-1:0]       act_hits;
    logic [31:0]                  no_hits;

    always_comb begin
        act_hits = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            act_hits = act_hits + COUNT_WIDTH'(act_match[i]);
        end
    end

    for (genvar b = 0; b < 32; b++) begin : g_hits
        logic add;

        assign add = enq_fire & enq_hit & (enq_bank == 5'(b));

        // Count only entries that can take a column in the next cycle
        assign no_hits[b] = act_out[b]   ? ~|act_match :
                            close_out[b] ? 1'b1 :
                            (hits[b] == COUNT_WIDTH'(column_out[b]));

        always_ff @(posedge clk) begin
            if (!rst_n || flush) begin
                hits[b] <= '0;
            end else if (act_out[b]) begin
                hits[b] <= act_hits + COUNT_WIDTH'(add);
            end else if (close_out[b]) begin
                hits[b] <= '0;
            end else begin
                hits[b] <= hits[b] + COUNT_WIDTH'(add) - COUNT_WIDTH'(column_out[b]);
            end
        end
    end

    // Readiness per bank and bank group
    logic [31:0] act_ok;
    logic [31:0] pre_ok;

    for (genvar b = 0; b < 32; b++) begin : g_ready
        localparam int GROUP = ((b / 16) * 4) + (b % 4);

        assign act_ok[b] = ~bank_open[b] & row_wait_ok[b] & rrd_ok[GROUP]
                         & faw_ok[faw_slot_next] & ~due_next[b];
        assign pre_ok[b] = bank_open[b] & row_wait_ok[b] & ~due_next[b];
    end

    assign bank_col_ok    = rcd_ok & ~due_next;
    assign bank_row_ok    = act_ok | (pre_ok & no_hits);
    assign bank_pre_ok    = pre_ok;
    assign group_read_ok  = ccd_ok & wtr_ok;
    assign group_write_ok = ccd_ok & {8{rtw_ok}};

    // Banks that a refresh holds
    assign bank_refresh_block = due_next | refreshing;

endmodule
