// Pseudo-channel scheduler unit bench

`timescale 1ps/1ps

module hbmc_pc_sched_tb;

    parameter int QUEUE_DEPTH = 32;

    localparam int SLOTS = 64;
    localparam int NEVER = -1000000;

    localparam logic [1:0] OP_ACT  = 2'd0;
    localparam logic [1:0] OP_PRE  = 2'd1;
    localparam logic [1:0] OP_PREA = 2'd2;
    localparam logic [1:0] OP_REF  = 2'd3;

    // Timing rules, as named in the checker
    localparam int RULE_NONE  = 0;
    localparam int RULE_RCD   = 1;
    localparam int RULE_RAS   = 2;
    localparam int RULE_RP    = 3;
    localparam int RULE_RTP   = 4;
    localparam int RULE_WR    = 5;
    localparam int RULE_RRD_S = 6;
    localparam int RULE_RRD_L = 7;
    localparam int RULE_FAW   = 8;
    localparam int RULE_CCD_S = 9;
    localparam int RULE_CCD_L = 10;
    localparam int RULE_WTR_S = 11;
    localparam int RULE_WTR_L = 12;
    localparam int RULE_RTW   = 13;
    localparam int RULE_RFC   = 14;
    localparam int RULE_REFI  = 15;

    // Clock and reset
    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #625 clk = ~clk;

    // Bench state
    int cycle = 0;
    int errors = 0;
    int caught = 0;
    int mutated_rule = RULE_NONE;
    int release_cycle = NEVER;
    int prea_cycle = NEVER;
    int refresh_epoch = NEVER;
    bit awaiting_prea = 1'b1;
    bit flush_before = 1'b0;
    bit saw_full = 1'b0;
    int enq_percent = 100;

    // Configuration, defaults of the partition registers
    logic        refresh_en;
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [5:0]  t_ras;
    logic [5:0]  t_rtp;
    logic [5:0]  t_wr;
    logic [5:0]  t_rrd_s;
    logic [5:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_ccd_s;
    logic [5:0]  t_ccd_l;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [5:0]  t_rtw;
    logic [7:0]  t_rfc;
    logic [15:0] recovery;
    logic [11:0] t_refi;
    logic [7:0]  age_limit;

    task automatic set_defaults();
        refresh_en = 1'b1;
        t_rcd      = 6'd12;
        t_rp       = 6'd12;
        t_ras      = 6'd27;
        t_rtp      = 6'd4;
        t_wr       = 6'd16;
        t_rrd_s    = 6'd2;
        t_rrd_l    = 6'd3;
        t_faw      = 6'd13;
        t_ccd_s    = 6'd1;
        t_ccd_l    = 6'd2;
        t_wtr_s    = 6'd6;
        t_wtr_l    = 6'd8;
        t_rtw      = 6'd4;
        t_rfc      = 8'd128;
        recovery   = 16'd400;
        t_refi     = 12'd97;
        age_limit  = 8'd64;
    endtask

    initial set_defaults();

    // Device under test
    logic        enq_ready;
    logic        enq_valid = 1'b0;
    logic        enq_write = 1'b0;
    logic [5:0]  enq_slot  = '0;
    logic [4:0]  enq_bank  = '0;
    logic [14:0] enq_row   = '0;
    logic [4:0]  enq_col   = '0;
    logic        flush     = 1'b0;
    logic        row_valid;
    logic [1:0]  row_op;
    logic [4:0]  row_bank;
    logic [14:0] row_addr;
    logic        col_valid;
    logic        col_write;
    logic [4:0]  col_bank;
    logic [4:0]  col_addr;
    logic [5:0]  tag_slot;
    logic [5:0]  occupancy;
    logic        empty;
    logic        recovering;

    hbmc_pc_sched #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .enq_ready  (enq_ready),
        .enq_valid  (enq_valid),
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
        .row_valid  (row_valid),
        .row_op     (row_op),
        .row_bank   (row_bank),
        .row_addr   (row_addr),
        .col_valid  (col_valid),
        .col_write  (col_write),
        .col_bank   (col_bank),
        .col_addr   (col_addr),
        .tag_slot   (tag_slot),
        .occupancy  (occupancy),
        .empty      (empty),
        .recovering (recovering)
    );

    // Scoreboard of queued entries, by slot
    bit          queued      [SLOTS];
    bit          slot_busy   [SLOTS];
    bit          entry_write [SLOTS];
    logic [4:0]  entry_bank  [SLOTS];
    logic [14:0] entry_row   [SLOTS];
    logic [4:0]  entry_col   [SLOTS];
    longint      entry_seq   [SLOTS];
    int          entry_cycle [SLOTS];
    int          outstanding = 0;
    longint      next_seq = 0;
    int          next_slot = 0;

    typedef struct {
        bit          write;
        logic [4:0]  bank;
        logic [14:0] row;
        logic [4:0]  col;
        int          slot;
    } request_t;

    request_t pending[$];

    // Command log for the directed tests
    typedef struct {
        int          cycle;
        bit          column;
        logic [1:0]  op;
        logic [4:0]  bank;
        logic [14:0] row;
        bit          write;
        int          slot;
    } command_t;

    command_t log[$];

    // DRAM model
    bit          bank_open    [32];
    logic [14:0] bank_row     [32];
    int          last_act     [32];
    int          last_pre     [32];
    int          last_read    [32];
    int          last_write   [32];
    int          last_ref     [32];
    int          act_history[$];
    int          refresh_flagged [32];
    bit          refresh_en_before = 1'b0;
    int          oldest_slot = -1;
    int          oldest_since = NEVER;
    bit          oldest_flagged = 1'b0;

    function automatic int rule_value(int rule);
        int value;
        case (rule)
            RULE_RCD:   value = int'(t_rcd);
            RULE_RAS:   value = int'(t_ras);
            RULE_RP:    value = int'(t_rp);
            RULE_RTP:   value = int'(t_rtp);
            RULE_WR:    value = int'(t_wr);
            RULE_RRD_S: value = int'(t_rrd_s);
            RULE_RRD_L: value = int'(t_rrd_l);
            RULE_FAW:   value = int'(t_faw);
            RULE_CCD_S: value = int'(t_ccd_s);
            RULE_CCD_L: value = int'(t_ccd_l);
            RULE_WTR_S: value = int'(t_wtr_s);
            RULE_WTR_L: value = int'(t_wtr_l);
            RULE_RTW:   value = int'(t_rtw);
            RULE_RFC:   value = int'(t_rfc);
            RULE_REFI:  value = 32 * int'(t_refi) + int'(t_ras) + int'(t_wr) + int'(t_rp);
            default:    value = 0;
        endcase
        // A mutated rule is one cycle stricter than the design's, so that the
        // checker must see the design meet the true rule exactly.
        if (rule == mutated_rule) begin
            value = value + ((rule == RULE_REFI) ? -1 : 1);
        end
        return value;
    endfunction

    function automatic string rule_name(int rule);
        case (rule)
            RULE_RCD:   return "tRCD";
            RULE_RAS:   return "tRAS";
            RULE_RP:    return "tRP";
            RULE_RTP:   return "tRTP";
            RULE_WR:    return "tWR";
            RULE_RRD_S: return "tRRD_S";
            RULE_RRD_L: return "tRRD_L";
            RULE_FAW:   return "tFAW";
            RULE_CCD_S: return "tCCD_S";
            RULE_CCD_L: return "tCCD_L";
            RULE_WTR_S: return "tWTR_S";
            RULE_WTR_L: return "tWTR_L";
            RULE_RTW:   return "tRTW";
            RULE_RFC:   return "tRFC";
            RULE_REFI:  return "refresh bound";
            default:    return "rule";
        endcase
    endfunction

    task automatic violation(int rule, string message);
        if (rule != RULE_NONE && rule == mutated_rule) begin
            caught++;
        end else begin
            errors++;
            if (errors <= 20) begin
                $display("[pc_sched] cycle %0d: %s", cycle, message);
            end
        end
    endtask

    task automatic spacing(int later, int earlier, int rule, string what, int bank);
        if (later - earlier < rule_value(rule)) begin
            violation(rule, $sformatf("%s bank %0d: %0d cycles, %s is %0d", what, bank,
                                      later - earlier, rule_name(rule), rule_value(rule)));
        end
    endtask

    function automatic int group_of(logic [4:0] bank);
        return int'({bank[4], bank[1:0]});
    endfunction

    task automatic reset_model();
        for (int b = 0; b < 32; b++) begin
            bank_open[b]  = 1'b0;
            bank_row[b]   = '0;
            last_act[b]   = NEVER;
            last_pre[b]   = NEVER;
            last_read[b]  = NEVER;
            last_write[b] = NEVER;
            last_ref[b]   = NEVER;
            refresh_flagged[b] = NEVER;
        end
        act_history.delete();
    endtask

    initial reset_model();

    // Check a row command against the DRAM timing rules
    task automatic check_row(int m);
        int b;

        b = int'(row_bank);
        if (row_op != OP_ACT && row_addr != '0) begin
            violation(RULE_NONE, "row address not 0 on a command other than ACT");
        end
        case (row_op)
            OP_ACT: begin
                if (bank_open[b]) begin
                    violation(RULE_NONE, $sformatf("ACT to open bank %0d", b));
                end
                spacing(m, last_pre[b], RULE_RP, "PRE to ACT", b);
                spacing(m, last_ref[b], RULE_RFC, "REF to ACT", b);
                for (int other = 0; other < 32; other++) begin
                    if (other != b) begin
                        if (group_of(5'(other)) == group_of(5'(b))) begin
                            spacing(m, last_act[other], RULE_RRD_L, "ACT to ACT, same group,", b);
                        end else begin
                            spacing(m, last_act[other], RULE_RRD_S, "ACT to ACT, other group,", b);
                        end
                    end
                end
                if (act_history.size() == 4) begin
                    spacing(m, act_history[0], RULE_FAW, "fifth ACT", b);
                    void'(act_history.pop_front());
                end
                act_history.push_back(m);
                bank_open[b] = 1'b1;
                bank_row[b]  = row_addr;
                last_act[b]  = m;
            end
            OP_PRE: begin
                if (!bank_open[b]) begin
                    violation(RULE_NONE, $sformatf("PRE to closed bank %0d", b));
                end
                spacing(m, last_act[b], RULE_RAS, "ACT to PRE", b);
                spacing(m, last_read[b], RULE_RTP, "RD to PRE", b);
                spacing(m, last_write[b], RULE_WR, "WR to PRE", b);
                spacing(m, last_ref[b], RULE_RFC, "REF to PRE", b);
                bank_open[b] = 1'b0;
                last_pre[b]  = m;
            end
            OP_PREA: begin
                if (row_bank != '0) begin
                    violation(RULE_NONE, "PREA with a bank other than 0");
                end
                for (int each = 0; each < 32; each++) begin
                    spacing(m, last_read[each], RULE_RTP, "RD to PREA", each);
                    spacing(m, last_write[each], RULE_WR, "WR to PREA", each);
                    spacing(m, last_ref[each], RULE_RFC, "REF to PREA", each);
                    bank_open[each] = 1'b0;
                    last_pre[each]  = m;
                end
            end
            default: begin
                if (bank_open[b]) begin
                    violation(RULE_NONE, $sformatf("REF to open bank %0d", b));
                end
                spacing(m, last_pre[b], RULE_RP, "PRE to REF", b);
                spacing(m, last_ref[b], RULE_RFC, "REF to REF", b);
                last_ref[b] = m;
            end
        endcase
    endtask

    // Check a column command against the rules and the scoreboard
    task automatic check_column(int m);
        int b;
        int s;

        b = int'(col_bank);
        s = int'(tag_slot);
        if (!queued[s]) begin
            violation(RULE_NONE, $sformatf("column command for slot %0d, which is not queued", s));
            return;
        end
        if (col_bank != entry_bank[s] || col_addr != entry_col[s] || col_write != entry_write[s]) begin
            violation(RULE_NONE, $sformatf("column command fields differ from slot %0d", s));
        end
        if (!bank_open[b] || bank_row[b] != entry_row[s]) begin
            violation(RULE_NONE, $sformatf("column command to bank %0d without the row of slot %0d open", b, s));
        end
        spacing(m, last_act[b], RULE_RCD, "ACT to column", b);
        spacing(m, last_ref[b], RULE_RFC, "REF to column", b);
        for (int other = 0; other < 32; other++) begin
            int last_column;

            last_column = (last_read[other] > last_write[other]) ? last_read[other] : last_write[other];
            if (group_of(5'(other)) == group_of(5'(b))) begin
                spacing(m, last_column, RULE_CCD_L, "column to column, same group,", b);
                if (!col_write) begin
                    spacing(m, last_write[other], RULE_WTR_L, "WR to RD, same group,", b);
                end
            end else begin
                spacing(m, last_column, RULE_CCD_S, "column to column, other group,", b);
                if (!col_write) begin
                    spacing(m, last_write[other], RULE_WTR_S, "WR to RD, other group,", b);
                end
            end
            if (col_write) begin
                spacing(m, last_read[other], RULE_RTW, "RD to WR", b);
            end
        end

        // An older entry to the same address must have gone first
        for (int other = 0; other < SLOTS; other++) begin
            if (queued[other] && entry_seq[other] < entry_seq[s] && entry_bank[other] == entry_bank[s]
                && entry_row[other] == entry_row[s] && entry_col[other] == entry_col[s]) begin
                violation(RULE_NONE, $sformatf("slot %0d passed older slot %0d to the same address", s, other));
            end
        end

        if (col_write) begin
            last_write[b] = m;
        end else begin
            last_read[b] = m;
        end
        queued[s]    = 1'b0;
        slot_busy[s] = 1'b0;
        outstanding--;
    endtask

    // Oldest queued entry
    function automatic int find_oldest();
        int found;

        found = -1;
        for (int s = 0; s < SLOTS; s++) begin
            if (queued[s] && (found < 0 || entry_seq[s] < entry_seq[found])) begin
                found = s;
            end
        end
        return found;
    endfunction

    function automatic int service_bound();
        return int'(age_limit) + int'(t_ras) + int'(t_wr) + int'(t_rtp) + 2 * int'(t_rp)
             + int'(t_rfc) + int'(t_rcd) + int'(t_faw) + int'(t_wtr_l) + int'(t_rtw) + 32;
    endfunction

    // Check every cycle in the middle of the cycle, when the outputs are stable
    always @(negedge clk) begin
        if (rst_n) begin
            if (awaiting_prea) begin
                if (col_valid || (row_valid && row_op != OP_PREA)) begin
                    violation(RULE_NONE, "command before PREA after reset");
                end
                if (!recovering && cycle != release_cycle && !(row_valid && row_op == OP_PREA)) begin
                    violation(RULE_NONE, "recovering is 0 before PREA");
                end
                if (row_valid && row_op == OP_PREA) begin
                    if (cycle - release_cycle < int'(recovery)) begin
                        violation(RULE_NONE, $sformatf("PREA %0d cycles after reset, recovery is %0d",
                                                       cycle - release_cycle, recovery));
                    end
                    check_row(cycle);
                    awaiting_prea = 1'b0;
                    prea_cycle    = cycle;
                    refresh_epoch = cycle;
                    log.push_back('{cycle, 1'b0, row_op, row_bank, row_addr, 1'b0, 0});
                end
            end else begin
                if (recovering) begin
                    violation(RULE_NONE, "recovering is 1 after PREA");
                end
                if (row_valid) begin
                    if (row_op == OP_PREA) begin
                        violation(RULE_NONE, "PREA outside recovery");
                    end
                    check_row(cycle);
                    log.push_back('{cycle, 1'b0, row_op, row_bank, row_addr, 1'b0, 0});
                end
                if (row_valid && col_valid && row_bank == col_bank) begin
                    violation(RULE_NONE, $sformatf("row and column slot both on bank %0d", row_bank));
                end
                if (col_valid) begin
                    log.push_back('{cycle, 1'b1, OP_ACT, col_bank, entry_row[tag_slot], col_write,
                                    int'(tag_slot)});
                    check_column(cycle);
                end
                if (flush_before && (col_valid || (row_valid && row_op == OP_ACT))) begin
                    violation(RULE_NONE, "entry command issued after a cycle of flush");
                end

                // Refresh bound, counted from the last REF or from when refresh was turned on
                if (refresh_en && !refresh_en_before) begin
                    refresh_epoch = cycle;
                end
                if (refresh_en && refresh_epoch != NEVER) begin
                    for (int b = 0; b < 32; b++) begin
                        int since;

                        since = (last_ref[b] > refresh_epoch) ? last_ref[b] : refresh_epoch;
                        since = (refresh_flagged[b] > since) ? refresh_flagged[b] : since;
                        if (cycle - since > rule_value(RULE_REFI)) begin
                            violation(RULE_REFI, $sformatf("bank %0d not refreshed for %0d cycles",
                                                           b, cycle - since));
                            refresh_flagged[b] = cycle;
                        end
                    end
                end

                // Starvation bound
                if (find_oldest() != oldest_slot) begin
                    oldest_slot    = find_oldest();
                    oldest_since   = cycle;
                    oldest_flagged = 1'b0;
                end
                if (oldest_slot >= 0 && !oldest_flagged && cycle - oldest_since > service_bound()) begin
                    violation(RULE_NONE, $sformatf("oldest slot %0d waiting %0d cycles", oldest_slot,
                                                   cycle - oldest_since));
                    oldest_flagged = 1'b1;
                end
            end

            // Status outputs
            if (cycle != release_cycle) begin
                if (occupancy != 6'(outstanding)) begin
                    violation(RULE_NONE, $sformatf("occupancy %0d, bench has %0d", occupancy, outstanding));
                end
                if (empty != (outstanding == 0)) begin
                    violation(RULE_NONE, "empty does not match the queue");
                end
                if (enq_ready != (!flush_before && outstanding < QUEUE_DEPTH)) begin
                    violation(RULE_NONE, $sformatf("enq_ready %0d with %0d entries", enq_ready, outstanding));
                end
                if (outstanding == QUEUE_DEPTH) begin
                    saw_full = 1'b1;
                end
            end
        end

        refresh_en_before = refresh_en;

        // Offer the next request for the coming edge
        if (rst_n && enq_ready && pending.size() > 0 && $urandom_range(99) < enq_percent) begin
            enq_valid = 1'b1;
            enq_write = pending[0].write;
            enq_bank  = pending[0].bank;
            enq_row   = pending[0].row;
            enq_col   = pending[0].col;
            enq_slot  = 6'(pending[0].slot);
        end else begin
            enq_valid = 1'b0;
        end
    end

    // Follow transfers and drops at the edge
    always @(posedge clk) begin
        cycle = cycle + 1;
        flush_before = flush;
        if (!rst_n) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (queued[s]) begin
                    slot_busy[s] = 1'b0;
                end
                queued[s] = 1'b0;
            end
            outstanding   = 0;
            awaiting_prea = 1'b1;
        end else if (flush) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (queued[s]) begin
                    slot_busy[s] = 1'b0;
                end
                queued[s] = 1'b0;
            end
            outstanding = 0;
        end else if (enq_valid && enq_ready) begin
            int s;

            s = pending[0].slot;
            queued[s]      = 1'b1;
            entry_write[s] = pending[0].write;
            entry_bank[s]  = pending[0].bank;
            entry_row[s]   = pending[0].row;
            entry_col[s]   = pending[0].col;
            entry_seq[s]   = next_seq;
            entry_cycle[s] = cycle;
            next_seq++;
            outstanding++;
            void'(pending.pop_front());
        end
    end

    // Requests
    task automatic push(bit write, int bank, int row, int col);
        int s;

        while (slot_busy[next_slot]) begin
            next_slot = (next_slot + 1) % SLOTS;
            if (next_slot == 0) begin
                @(negedge clk);
            end
        end
        s = next_slot;
        next_slot = (next_slot + 1) % SLOTS;
        slot_busy[s] = 1'b1;
        pending.push_back('{write, 5'(bank), 15'(row), 5'(col), s});
    endtask

    task automatic drop_pending();
        foreach (pending[k]) begin
            slot_busy[pending[k].slot] = 1'b0;
        end
        pending.delete();
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Wait until every request has issued
    task automatic drain(int limit, output bit drained);
        int start;

        start = cycle;
        while ((pending.size() > 0 || outstanding > 0) && cycle - start < limit) begin
            @(negedge clk);
        end
        drained = (pending.size() == 0 && outstanding == 0);
    endtask

    // Reset with the pin dropped between edges, as the reset synchronizer does
    task automatic apply_reset(int length);
        @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        set_defaults();
        #100;
        rst_n = 1'b1;
        release_cycle = cycle;
    endtask

    // Reset, wait for PREA and for tRP after it
    task automatic start_clean(bit with_refresh, output bit ok);
        int limit;

        drop_pending();
        for (int s = 0; s < SLOTS; s++) begin
            slot_busy[s] = 1'b0;
        end
        apply_reset(4);
        refresh_en = with_refresh;
        limit = cycle + int'(recovery) + 20;
        while (awaiting_prea && cycle < limit) begin
            @(negedge clk);
        end
        ok = !awaiting_prea;
        wait_cycles(int'(t_rp) + 4);
        log.delete();
    endtask

    // Find the first logged command that matches, from a given cycle on
    function automatic int find_command(int from, bit column, logic [1:0] op, int bank);
        foreach (log[k]) begin
            if (log[k].cycle >= from && log[k].column == column && int'(log[k].bank) == bank
                && (column || log[k].op == op)) begin
                return log[k].cycle;
            end
        end
        return NEVER;
    endfunction

    function automatic int find_slot(int from, int slot);
        foreach (log[k]) begin
            if (log[k].cycle >= from && log[k].column && log[k].slot == slot) begin
                return log[k].cycle;
            end
        end
        return NEVER;
    endfunction

    // Test bookkeeping
    int passed = 0;
    int failed = 0;
    int errors_at_start;
    string notes;

    bit inside_checker = 1'b0;

    task automatic begin_test(string name);
        if (!inside_checker) begin
            $display("[pc_sched] %s", name);
            errors_at_start = errors;
            notes = "";
        end
    endtask

    task automatic expect_that(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("[pc_sched]   %s", message);
        end
    endtask

    task automatic end_test(string name);
        if (inside_checker) begin
            return;
        end
        if (errors == errors_at_start) begin
            passed++;
            $display("[pc_sched]   ok %s", notes);
        end else begin
            failed++;
            $display("[pc_sched]   FAILED %s (%0d errors)", name, errors - errors_at_start);
        end
    endtask

    // Expect a command exactly some cycles after another
    task automatic expect_gap(string what, int earlier, int later, int gap);
        expect_that(earlier != NEVER && later != NEVER,
                    $sformatf("%s: command missing", what));
        expect_that(later - earlier == gap,
                    $sformatf("%s: %0d cycles, expected exactly %0d", what, later - earlier, gap));
        notes = {notes, $sformatf(" %s=%0d", what, later - earlier)};
    endtask

    // Directed tests
    task automatic test_recovery();
        bit ok;

        begin_test("recovery: reset, RECOVERY cycles, then PREA before any command");
        start_clean(1'b1, ok);
        expect_that(ok, "no PREA after reset");
        expect_that(prea_cycle - release_cycle == int'(recovery),
                    $sformatf("PREA %0d cycles after reset", prea_cycle - release_cycle));
        notes = $sformatf("PREA after %0d cycles", prea_cycle - release_cycle);
        end_test("recovery");
    endtask

    task automatic test_row_cycle();
        bit ok;
        int act_first;
        int read_first;
        int pre;
        int act_second;
        int read_second;

        begin_test("row cycle: tRCD, tRAS, tRP met exactly on one bank");
        start_clean(1'b0, ok);
        push(1'b0, 2, 10, 1);
        push(1'b0, 2, 11, 2);
        drain(400, ok);
        expect_that(ok, "requests did not drain");
        act_first   = find_command(0, 1'b0, OP_ACT, 2);
        read_first  = find_command(0, 1'b1, OP_ACT, 2);
        pre         = find_command(0, 1'b0, OP_PRE, 2);
        act_second  = find_command(act_first + 1, 1'b0, OP_ACT, 2);
        read_second = find_command(read_first + 1, 1'b1, OP_ACT, 2);
        expect_gap("tRCD", act_first, read_first, int'(t_rcd));
        expect_gap("tRAS", act_first, pre, int'(t_ras));
        expect_gap("tRP", pre, act_second, int'(t_rp));
        expect_gap("tRCD", act_second, read_second, int'(t_rcd));
        end_test("row cycle");
    endtask

    // Row hits in alternating bank groups, one column command per cycle
    task automatic test_back_to_back(bit write);
        bit ok;
        int columns[$];
        int gaps;

        begin_test($sformatf("back to back: %s hits in alternating bank groups, tCCD_S = 1",
                             write ? "write" : "read"));
        start_clean(1'b0, ok);
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            push(write, k % 2, 7, k % 32);
        end
        drain(400, ok);
        expect_that(ok, "requests did not drain");
        foreach (log[k]) begin
            if (log[k].column) begin
                columns.push_back(log[k].cycle);
            end
        end
        gaps = 0;
        for (int k = 2; k < columns.size(); k++) begin
            if (columns[k] != columns[k-1] + 1) begin
                gaps++;
            end
        end
        expect_that(columns.size() == QUEUE_DEPTH, $sformatf("%0d column commands", columns.size()));
        expect_that(gaps == 0, $sformatf("%0d gaps between column commands after the second", gaps));
        notes = $sformatf("%0d columns in %0d cycles", columns.size(),
                          columns[columns.size()-1] - columns[0] + 1);
        end_test("back to back");
    endtask

    // Streamed hits while the queue fills at one entry per cycle
    task automatic test_stream();
        bit ok;
        int columns[$];
        int gaps;

        begin_test("stream: hits enqueued one per cycle issue one per cycle");
        start_clean(1'b0, ok);
        push(1'b0, 0, 3, 0);
        push(1'b0, 1, 3, 0);
        drain(200, ok);
        wait_cycles(8);
        log.delete();
        for (int k = 0; k < 48; k++) begin
            push(1'b0, k % 2, 3, (k + 1) % 32);
        end
        drain(400, ok);
        expect_that(ok, "requests did not drain");
        foreach (log[k]) begin
            if (log[k].column) begin
                columns.push_back(log[k].cycle);
            end
        end
        gaps = 0;
        for (int k = 1; k < columns.size(); k++) begin
            if (columns[k] != columns[k-1] + 1) begin
                gaps++;
            end
        end
        expect_that(gaps == 0, $sformatf("%0d gaps between column commands", gaps));
        notes = $sformatf("%0d columns in %0d cycles", columns.size(),
                          columns[columns.size()-1] - columns[0] + 1);
        end_test("stream");
    endtask

    // Same bank group: tCCD_L = 2 exactly
    task automatic test_same_group();
        bit ok;
        int columns[$];
        int wrong;

        begin_test("same group: hits to banks 0 and 4 spaced by exactly tCCD_L = 2");
        start_clean(1'b0, ok);
        for (int k = 0; k < 16; k++) begin
            push(1'b0, (k % 2) * 4, 9, k);
        end
        drain(400, ok);
        expect_that(ok, "requests did not drain");
        foreach (log[k]) begin
            if (log[k].column) begin
                columns.push_back(log[k].cycle);
            end
        end
        wrong = 0;
        for (int k = 2; k < columns.size(); k++) begin
            if (columns[k] - columns[k-1] != int'(t_ccd_l)) begin
                wrong++;
            end
        end
        expect_that(wrong == 0, $sformatf("%0d column gaps other than tCCD_L", wrong));
        notes = $sformatf("%0d columns, gap %0d", columns.size(), columns[3] - columns[2]);
        end_test("same group");
    endtask

    // ACT spacing: tRRD_S, tRRD_L and tFAW exactly
    task automatic test_act_spacing();
        bit ok;
        int banks_other[8] = '{0, 1, 2, 3, 16, 17, 18, 19};
        int banks_same[4] = '{0, 4, 8, 12};
        int acts[$];

        begin_test("ACT spacing: tRRD_S, tRRD_L and tFAW met exactly");
        start_clean(1'b0, ok);
        foreach (banks_other[k]) begin
            push(1'b0, banks_other[k], 20, 0);
        end
        drain(400, ok);
        foreach (log[k]) begin
            if (!log[k].column && log[k].op == OP_ACT) begin
                acts.push_back(log[k].cycle);
            end
        end
        expect_that(acts.size() == 8, "eight ACT expected");
        expect_gap("tRRD_S", acts[0], acts[1], int'(t_rrd_s));
        expect_gap("tRRD_S", acts[2], acts[3], int'(t_rrd_s));
        expect_gap("tFAW", acts[0], acts[4], int'(t_faw));
        expect_gap("tFAW", acts[3], acts[7], int'(t_faw));

        start_clean(1'b0, ok);
        acts.delete();
        foreach (banks_same[k]) begin
            push(1'b0, banks_same[k], 21, 0);
        end
        drain(400, ok);
        foreach (log[k]) begin
            if (!log[k].column && log[k].op == OP_ACT) begin
                acts.push_back(log[k].cycle);
            end
        end
        expect_that(acts.size() == 4, "four ACT expected");
        expect_gap("tRRD_L", acts[0], acts[1], int'(t_rrd_l));
        expect_gap("tRRD_L", acts[2], acts[3], int'(t_rrd_l));
        end_test("ACT spacing");
    endtask

    // Open rows in banks 0 and 1, then give the pair of requests
    task automatic turnaround_pair(bit first_write, int first_bank, bit second_write, int second_bank,
                                   output int first, output int second);
        bit ok;

        wait_cycles(40);
        log.delete();
        push(first_write, first_bank, 3, 5);
        push(second_write, second_bank, 3, 6);
        drain(200, ok);
        first  = find_command(0, 1'b1, OP_ACT, first_bank);
        second = find_command(first + 1, 1'b1, OP_ACT, second_bank);
    endtask

    task automatic test_turnaround();
        bit ok;
        int first;
        int second;

        begin_test("turnaround: tWTR_L, tWTR_S and tRTW met exactly");
        start_clean(1'b0, ok);
        push(1'b0, 0, 3, 0);
        push(1'b0, 1, 3, 0);
        drain(200, ok);
        turnaround_pair(1'b1, 0, 1'b0, 0, first, second);
        expect_gap("tWTR_L", first, second, int'(t_wtr_l));
        turnaround_pair(1'b1, 0, 1'b0, 1, first, second);
        expect_gap("tWTR_S", first, second, int'(t_wtr_s));
        turnaround_pair(1'b0, 0, 1'b1, 1, first, second);
        expect_gap("tRTW", first, second, int'(t_rtw));
        end_test("turnaround");
    endtask

    // Column to PRE: tRTP and tWR exactly
    task automatic test_precharge_spacing();
        bit ok;
        int column;
        int pre;

        begin_test("precharge spacing: tRTP and tWR met exactly");
        start_clean(1'b0, ok);
        push(1'b0, 5, 3, 0);
        drain(200, ok);
        wait_cycles(40);
        log.delete();
        push(1'b0, 5, 3, 1);
        push(1'b0, 5, 4, 1);
        drain(200, ok);
        column = find_command(0, 1'b1, OP_ACT, 5);
        pre    = find_command(0, 1'b0, OP_PRE, 5);
        expect_gap("tRTP", column, pre, int'(t_rtp));
        wait_cycles(40);
        log.delete();
        push(1'b1, 5, 4, 2);
        push(1'b0, 5, 6, 2);
        drain(200, ok);
        column = find_command(0, 1'b1, OP_ACT, 5);
        pre    = find_command(0, 1'b0, OP_PRE, 5);
        expect_gap("tWR", column, pre, int'(t_wr));
        end_test("precharge spacing");
    endtask

    // REF to ACT: tRFC exactly
    task automatic test_refresh_rfc();
        bit ok;
        int limit;
        int refresh;
        int act;

        begin_test("refresh: REF then ACT to the same bank exactly tRFC later");
        start_clean(1'b1, ok);
        limit = cycle + 2 * int'(t_refi) + 100;
        refresh = NEVER;
        while (refresh == NEVER && cycle < limit) begin
            @(negedge clk);
            refresh = find_command(0, 1'b0, OP_REF, 0);
        end
        push(1'b0, 0, 30, 0);
        drain(400, ok);
        act = find_command(refresh + 1, 1'b0, OP_ACT, 0);
        expect_that(refresh != NEVER, "no REF to bank 0");
        expect_that(refresh - prea_cycle <= int'(t_refi) + 4,
                    $sformatf("first REF %0d cycles after PREA", refresh - prea_cycle));
        expect_gap("tRFC", refresh, act, int'(t_rfc));
        end_test("refresh");
    endtask

    // Random traffic
    int recent_bank[8];
    int recent_row[8];
    int recent_col[8];

    task automatic push_random(int banks, int rows);
        int pick;

        pick = $urandom_range(99);
        if (pick < 15) begin
            int k;

            k = $urandom_range(7);
            push($urandom_range(1), recent_bank[k], recent_row[k], recent_col[k]);
        end else begin
            int bank;
            int row;
            int col;

            bank = $urandom_range(banks - 1);
            row  = $urandom_range(rows - 1);
            col  = $urandom_range(31);
            push($urandom_range(99) < 40, bank, row, col);
            recent_bank[pick % 8] = bank;
            recent_row[pick % 8]  = row;
            recent_col[pick % 8]  = col;
        end
    endtask

    task automatic run_random(int cycles, int banks, int rows, int percent);
        int stop;

        enq_percent = percent;
        stop = cycle + cycles;
        while (cycle < stop) begin
            if (pending.size() < 4) begin
                push_random(banks, rows);
            end else begin
                @(negedge clk);
            end
        end
        enq_percent = 100;
    endtask

    task automatic test_random(string name, int cycles, int banks, int rows, int percent);
        bit ok;
        int refreshed[32];
        int least;

        begin_test($sformatf("random: %s, %0d cycles", name, cycles));
        start_clean(1'b1, ok);
        run_random(cycles, banks, rows, percent);
        drain(2000, ok);
        expect_that(ok, "requests did not drain");
        foreach (refreshed[b]) begin
            refreshed[b] = 0;
        end
        foreach (log[k]) begin
            if (!log[k].column && log[k].op == OP_REF) begin
                refreshed[log[k].bank]++;
            end
        end
        least = refreshed[0];
        foreach (refreshed[b]) begin
            least = (refreshed[b] < least) ? refreshed[b] : least;
        end
        notes = $sformatf("%0d commands, every bank refreshed at least %0d times", log.size(), least);
        end_test(name);
    endtask

    // Random traffic with other timing values
    task automatic test_random_timing(int round);
        bit ok;

        begin_test($sformatf("random timing %0d: legal values other than the defaults", round));
        start_clean(1'b0, ok);
        t_rcd     = 6'($urandom_range(1, 20));
        t_rp      = 6'($urandom_range(1, 20));
        t_ras     = 6'($urandom_range(1, 40));
        t_rtp     = 6'($urandom_range(1, 10));
        t_wr      = 6'($urandom_range(1, 24));
        t_rrd_s   = 6'($urandom_range(1, 4));
        t_rrd_l   = 6'($urandom_range(1, 6));
        t_faw     = 6'($urandom_range(1, 30));
        t_ccd_s   = 6'($urandom_range(1, 3));
        t_ccd_l   = 6'($urandom_range(1, 4));
        t_wtr_s   = 6'($urandom_range(1, 10));
        t_wtr_l   = 6'($urandom_range(1, 12));
        t_rtw     = 6'($urandom_range(1, 8));
        t_rfc     = 8'($urandom_range(1, 160));
        t_refi    = 12'($urandom_range(int'(t_ras) + int'(t_wr) + int'(t_rp) + 8, 200));
        age_limit = 8'($urandom_range(4, 80));

        // Let the old spacing run out, then turn refresh on with the new interval
        wait_cycles(64);
        refresh_en = 1'b1;
        run_random(5000, 32, 4, 90);
        drain(3000, ok);
        expect_that(ok, "requests did not drain");
        notes = $sformatf("tRCD %0d tRAS %0d tCCD_S %0d tCCD_L %0d tRRD_S %0d tFAW %0d tRFC %0d tREFI %0d",
                          t_rcd, t_ras, t_ccd_s, t_ccd_l, t_rrd_s, t_faw, t_rfc, t_refi);
        end_test("random timing");
    endtask

    // A miss behind a stream of younger hits to its bank
    task automatic test_starvation();
        bit ok;
        int miss_slot;
        int oldest_at;
        int issued;
        int stop;

        begin_test("starvation: a miss behind a steady stream of younger hits");
        start_clean(1'b1, ok);
        push(1'b0, 3, 1, 0);
        drain(200, ok);
        push(1'b0, 3, 2, 0);
        miss_slot = pending[pending.size()-1].slot;
        while (!queued[miss_slot]) begin
            @(negedge clk);
        end
        oldest_at = entry_cycle[miss_slot];
        stop = cycle + 1500;
        while (cycle < stop) begin
            if (pending.size() < 2) begin
                push(1'b0, 3, 1, $urandom_range(1, 31));
            end else begin
                @(negedge clk);
            end
        end
        issued = find_slot(oldest_at, miss_slot);
        drain(1000, ok);
        expect_that(ok, "requests did not drain");
        expect_that(issued != NEVER, "the miss never issued");
        expect_that(issued - oldest_at <= service_bound(),
                    $sformatf("the miss waited %0d cycles", issued - oldest_at));
        expect_that(issued - oldest_at >= int'(age_limit),
                    $sformatf("the miss went after %0d cycles, before the hits", issued - oldest_at));
        notes = $sformatf("miss issued after %0d cycles, AGE_LIMIT %0d", issued - oldest_at, age_limit);
        end_test("starvation");
    endtask

    // Flush in mid-traffic
    task automatic test_flush();
        bit ok;
        int stop;
        int dropped;

        begin_test("flush: entries dropped, nothing issued for them, bank state kept");
        start_clean(1'b1, ok);
        for (int round = 0; round < 6; round++) begin
            stop = cycle + 150 + $urandom_range(100);
            while (cycle < stop) begin
                if (pending.size() < 4) begin
                    push_random(8, 3);
                end else begin
                    @(negedge clk);
                end
            end
            // Flush while columns are flowing
            while (!(col_valid && outstanding > 4)) begin
                if (pending.size() < 4) begin
                    push_random(8, 3);
                end else begin
                    @(negedge clk);
                end
            end
            dropped = outstanding;
            drop_pending();
            flush = 1'b1;
            wait_cycles(1 + $urandom_range(12));
            flush = 1'b0;
            @(negedge clk);
            expect_that(occupancy == 0 && empty, "queue not empty after flush");
            notes = {notes, $sformatf(" %0d", dropped)};
        end
        notes = {"dropped", notes};
        for (int k = 0; k < 64; k++) begin
            push_random(8, 3);
        end
        drain(2000, ok);
        expect_that(ok, "requests after the flushes did not drain");
        end_test("flush");
    endtask

    // Reset in mid-traffic, right after a REF and right after a WR
    task automatic reset_after(bit refresh_first);
        int limit;
        int seen;

        limit = cycle + 4000;
        seen = NEVER;
        log.delete();
        while (seen == NEVER && cycle < limit) begin
            if (pending.size() < 4) begin
                push_random(32, 4);
            end else begin
                @(negedge clk);
            end
            foreach (log[k]) begin
                if (refresh_first ? (!log[k].column && log[k].op == OP_REF)
                                  : (log[k].column && log[k].write)) begin
                    seen = log[k].cycle;
                end
            end
        end
        expect_that(seen != NEVER, "no command to reset after");
        drop_pending();
        apply_reset(4 + $urandom_range(4));
    endtask

    task automatic test_reset();
        bit ok;
        int limit;

        begin_test("reset in mid-traffic: RECOVERY then PREA before anything else");
        start_clean(1'b1, ok);
        for (int round = 0; round < 4; round++) begin
            reset_after(round % 2 == 0);
            limit = cycle + int'(recovery) + 20;
            while (awaiting_prea && cycle < limit) begin
                @(negedge clk);
            end
            expect_that(!awaiting_prea, "no PREA after reset");
            expect_that(prea_cycle - release_cycle == int'(recovery),
                        $sformatf("PREA %0d cycles after reset", prea_cycle - release_cycle));
        end
        for (int k = 0; k < 64; k++) begin
            push_random(32, 4);
        end
        drain(2000, ok);
        expect_that(ok, "requests after the resets did not drain");
        notes = "four resets";
        end_test("reset");
    endtask

    // Fill the queue, then let it drain
    task automatic test_full();
        bit ok;

        begin_test("full queue: enq_ready falls at QUEUE_DEPTH entries");
        start_clean(1'b1, ok);
        saw_full = 1'b0;
        for (int k = 0; k < 2 * QUEUE_DEPTH; k++) begin
            push(1'b0, 6, k, 0);
        end
        drain(8000, ok);
        expect_that(ok, "requests did not drain");
        expect_that(saw_full, "the queue never filled");
        notes = $sformatf("%0d entries", QUEUE_DEPTH);
        end_test("full queue");
    endtask

    // The checker must catch a rule made one cycle stricter
    task automatic test_checker(int rule);
        begin_test($sformatf("checker: a %s one cycle stricter than the design is reported",
                             rule_name(rule)));
        caught = 0;
        mutated_rule = rule;
        inside_checker = 1'b1;
        case (rule)
            RULE_RCD, RULE_RAS, RULE_RP: test_row_cycle();
            RULE_CCD_S:                  test_back_to_back(1'b0);
            RULE_CCD_L:                  test_same_group();
            RULE_RRD_S, RULE_RRD_L,
            RULE_FAW:                    test_act_spacing();
            RULE_WTR_S, RULE_WTR_L,
            RULE_RTW:                    test_turnaround();
            RULE_RTP, RULE_WR:           test_precharge_spacing();
            default:                     test_refresh_rfc();
        endcase
        inside_checker = 1'b0;
        mutated_rule = RULE_NONE;
        expect_that(caught > 0, $sformatf("the checker missed the stricter %s", rule_name(rule)));
        notes = $sformatf("%0d reports", caught);
        end_test("checker");
    endtask

    initial begin
        int rules[14] = '{RULE_RCD, RULE_RAS, RULE_RP, RULE_RTP, RULE_WR, RULE_RRD_S, RULE_RRD_L,
                          RULE_FAW, RULE_CCD_S, RULE_CCD_L, RULE_WTR_S, RULE_WTR_L, RULE_RTW, RULE_RFC};
        int seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("[pc_sched] QUEUE_DEPTH %0d, seed %0d", QUEUE_DEPTH, seed);

        test_recovery();
        test_row_cycle();
        test_back_to_back(1'b0);
        test_back_to_back(1'b1);
        test_stream();
        test_same_group();
        test_act_spacing();
        test_turnaround();
        test_precharge_spacing();
        test_refresh_rfc();
        test_random("defaults, 8 banks, 3 rows", 12000, 8, 3, 100);
        test_random("defaults, 32 banks, 64 rows", 12000, 32, 64, 70);
        for (int round = 0; round < 6; round++) begin
            test_random_timing(round);
        end
        test_starvation();
        test_flush();
        test_reset();
        test_full();
        foreach (rules[k]) begin
            test_checker(rules[k]);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "unit bench failed");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(64'd1250 * 64'd2000000);
        $display("[pc_sched] time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "unit bench timed out");
    end

endmodule
