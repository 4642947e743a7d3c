// DRAM command checker of one channel
`timescale 1ns/1ps

module hbmc_tb_dram (
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          active,
  input  int            channel,
  input  logic [191:0]  registers_lo,
  input  logic [191:0]  registers_hi,
  input  logic [1:0]    row_valid,
  input  logic [3:0]    row_op,
  input  logic [9:0]    row_bank,
  input  logic [29:0]   row_addr,
  input  logic [1:0]    col_valid,
  input  logic [1:0]    col_write,
  input  logic [9:0]    col_bank,
  input  logic [9:0]    col_addr,
  output logic [63:0]   bank_open,
  output logic [959:0]  bank_row,
  output int            errors
);

  localparam int LONG_AGO = -1000000;
  localparam int OP_ACT = 0;
  localparam int OP_PRE = 1;
  localparam int OP_PREA = 2;
  localparam int OP_REF = 3;

  // timing rules, the smaller of old and new while a register write settles
  int t_rcd;
  int t_rp;
  int t_ras;
  int t_rtp;
  int t_wr;
  int t_rrd_s;
  int t_rrd_l;
  int t_faw;
  int t_ccd_s;
  int t_ccd_l;
  int t_wtr_s;
  int t_wtr_l;
  int t_rtw;
  int t_rfc;
  int recovery;
  bit refresh_on;

  int cycle = 0;
  int since_reset = 0;
  int last_bound = 0;
  bit awaiting_prea [2];
  int t_act [2][32];
  int t_pre [2][32];
  int t_rd [2][32];
  int t_wr_bank [2][32];
  int t_ref [2][32];
  int ref_deadline [2][32];
  int t_col_group [2][8];
  int t_wr_group [2][8];
  int t_rd_any [2];
  int act_history [2][4];
  int act_next [2];

  initial begin
    errors = 0;
    bank_open = '0;
    bank_row = '0;
    for (int p = 0; p < 2; p++) begin
      awaiting_prea[p] = 1;
      t_rd_any[p] = LONG_AGO;
      act_next[p] = 0;
      for (int k = 0; k < 4; k++) act_history[p][k] = LONG_AGO;
      for (int g = 0; g < 8; g++) begin
        t_col_group[p][g] = LONG_AGO;
        t_wr_group[p][g] = LONG_AGO;
      end
      for (int b = 0; b < 32; b++) begin
        t_act[p][b] = LONG_AGO;
        t_pre[p][b] = LONG_AGO;
        t_rd[p][b] = LONG_AGO;
        t_wr_bank[p][b] = LONG_AGO;
        t_ref[p][b] = LONG_AGO;
        ref_deadline[p][b] = 0;
      end
    end
  end

  function automatic void decode_timing();
    t_rcd = registers_lo[32 +: 6];
    t_rp = registers_lo[40 +: 6];
    t_ras = registers_lo[48 +: 6];
    t_rtp = registers_lo[56 +: 6];
    t_wr = registers_lo[64 +: 6];
    t_rrd_s = registers_lo[72 +: 6];
    t_rrd_l = registers_lo[80 +: 6];
    t_faw = registers_lo[88 +: 6];
    t_ccd_s = registers_lo[96 +: 6];
    t_ccd_l = registers_lo[104 +: 6];
    t_wtr_s = registers_lo[112 +: 6];
    t_wtr_l = registers_lo[120 +: 6];
    t_rtw = registers_lo[128 +: 6];
    t_rfc = registers_lo[136 +: 8];
    recovery = registers_lo[144 +: 16];
    refresh_on = registers_lo[1];
  endfunction

  // Every bank is refreshed within 32 T_REFI plus one close of its bank. A bank may still take a column in the
  // cycle it falls due, so its PRE can wait for T_RAS after its ACT and for T_WR or T_RTP after that column.
  function automatic int refresh_bound();
    int write_recovery;
    int read_to_precharge;
    write_recovery = registers_hi[64 +: 6];
    read_to_precharge = registers_hi[56 +: 6];
    return 32 * int'(registers_hi[160 +: 12]) + int'(registers_hi[48 +: 6])
           + (write_recovery > read_to_precharge ? write_recovery : read_to_precharge) + int'(registers_hi[40 +: 6]);
  endfunction

  function automatic int bank_group(logic [4:0] bank);
    return {bank[4], bank[1:0]};
  endfunction

  function automatic void violation(int p, string message);
    $display("ERROR %0.3f ns: DRAM channel %0d pseudo-channel %0d cycle %0d: %s", $realtime, channel, p, cycle,
             message);
    errors++;
  endfunction

  function automatic void need(int p, int first, int limit, string rule, int bank);
    if (cycle - first < limit) begin
      violation(p, $sformatf("%s violated at bank %0d: %0d cycles, needs %0d", rule, bank, cycle - first, limit));
    end
  endfunction

  function automatic void restart_refresh_window(int p);
    for (int b = 0; b < 32; b++) ref_deadline[p][b] = cycle + refresh_bound();
  endfunction

  // row slot
  function automatic void row_command(int p, int op, logic [4:0] bank, logic [14:0] row);
    int group;
    group = bank_group(bank);
    if (op != OP_ACT && row != 0) violation(p, $sformatf("row_addr %0d on a command other than ACT", row));

    // ACT
    if (op == OP_ACT) begin
      if (bank_open[p * 32 + bank]) violation(p, $sformatf("ACT to open bank %0d", bank));
      need(p, t_pre[p][bank], t_rp, "T_RP (PRE to ACT)", bank);
      need(p, t_ref[p][bank], t_rfc, "T_RFC (REF to ACT)", bank);
      for (int b = 0; b < 32; b++) begin
        if (b == bank) continue;
        if (bank_group(5'(b)) == group) need(p, t_act[p][b], t_rrd_l, "T_RRD_L", bank);
        else need(p, t_act[p][b], t_rrd_s, "T_RRD_S", bank);
      end
      need(p, act_history[p][act_next[p]], t_faw, "T_FAW", bank);
      act_history[p][act_next[p]] = cycle;
      act_next[p] = (act_next[p] + 1) % 4;
      t_act[p][bank] = cycle;
      bank_open[p * 32 + bank] = 1'b1;
      bank_row[(p * 32 + bank) * 15 +: 15] = row;
    end

    // PRE
    if (op == OP_PRE) begin
      if (!bank_open[p * 32 + bank]) violation(p, $sformatf("PRE to closed bank %0d", bank));
      need(p, t_act[p][bank], t_ras, "T_RAS (ACT to PRE)", bank);
      need(p, t_rd[p][bank], t_rtp, "T_RTP (RD to PRE)", bank);
      need(p, t_wr_bank[p][bank], t_wr, "T_WR (WR to PRE)", bank);
      need(p, t_ref[p][bank], t_rfc, "T_RFC (REF to PRE)", bank);
      t_pre[p][bank] = cycle;
      bank_open[p * 32 + bank] = 1'b0;
    end

    // PREA
    if (op == OP_PREA) begin
      if (bank != 0) violation(p, $sformatf("PREA with bank %0d", bank));
      for (int b = 0; b < 32; b++) begin
        need(p, t_rd[p][b], t_rtp, "T_RTP (RD to PREA)", b);
        need(p, t_wr_bank[p][b], t_wr, "T_WR (WR to PREA)", b);
        need(p, t_ref[p][b], t_rfc, "T_RFC (REF to PREA)", b);
        t_pre[p][b] = cycle;
        bank_open[p * 32 + b] = 1'b0;
      end
    end

    // REF
    if (op == OP_REF) begin
      if (bank_open[p * 32 + bank]) violation(p, $sformatf("REF to open bank %0d", bank));
      need(p, t_pre[p][bank], t_rp, "T_RP (PRE to REF)", bank);
      need(p, t_ref[p][bank], t_rfc, "T_RFC (REF to REF)", bank);
      t_ref[p][bank] = cycle;
      ref_deadline[p][bank] = cycle + refresh_bound();
    end
  endfunction

  // column slot
  function automatic void column_command(int p, bit write, logic [4:0] bank);
    int group;
    group = bank_group(bank);
    if (!bank_open[p * 32 + bank]) violation(p, $sformatf("%s to closed bank %0d", write ? "WR" : "RD", bank));
    need(p, t_act[p][bank], t_rcd, "T_RCD (ACT to column)", bank);
    need(p, t_ref[p][bank], t_rfc, "T_RFC (REF to column)", bank);
    for (int g = 0; g < 8; g++) begin
      if (g == group) need(p, t_col_group[p][g], t_ccd_l, "T_CCD_L", bank);
      else need(p, t_col_group[p][g], t_ccd_s, "T_CCD_S", bank);
    end
    if (write) begin
      need(p, t_rd_any[p], t_rtw, "T_RTW (RD to WR)", bank);
      t_wr_bank[p][bank] = cycle;
      t_wr_group[p][group] = cycle;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (g == group) need(p, t_wr_group[p][g], t_wtr_l, "T_WTR_L (WR to RD)", bank);
        else need(p, t_wr_group[p][g], t_wtr_s, "T_WTR_S (WR to RD)", bank);
      end
      t_rd[p][bank] = cycle;
      t_rd_any[p] = cycle;
    end
    t_col_group[p][group] = cycle;
  endfunction

  // rules that a command at cycle `at` must meet, for the bench's pick model
  function automatic bit column_allowed(int p, bit write, logic [4:0] bank, int at);
    int group;
    group = bank_group(bank);
    if (at - t_act[p][bank] < t_rcd || at - t_ref[p][bank] < t_rfc) return 0;
    for (int g = 0; g < 8; g++) begin
      if (at - t_col_group[p][g] < (g == group ? t_ccd_l : t_ccd_s)) return 0;
      if (!write && at - t_wr_group[p][g] < (g == group ? t_wtr_l : t_wtr_s)) return 0;
    end
    return !write || at - t_rd_any[p] >= t_rtw;
  endfunction

  function automatic bit act_allowed(int p, logic [4:0] bank, int at);
    int group;
    group = bank_group(bank);
    if (at - t_pre[p][bank] < t_rp || at - t_ref[p][bank] < t_rfc) return 0;
    if (at - act_history[p][act_next[p]] < t_faw) return 0;
    for (int b = 0; b < 32; b++) begin
      if (b == bank) continue;
      if (at - t_act[p][b] < (bank_group(5'(b)) == group ? t_rrd_l : t_rrd_s)) return 0;
    end
    return 1;
  endfunction

  function automatic bit pre_allowed(int p, logic [4:0] bank, int at);
    return at - t_act[p][bank] >= t_ras && at - t_rd[p][bank] >= t_rtp && at - t_wr_bank[p][bank] >= t_wr
           && at - t_ref[p][bank] >= t_rfc;
  endfunction

  always @(posedge pclk) begin
    cycle++;
    decode_timing();

    // stretch every deadline when the bound grows
    if (refresh_bound() > last_bound) begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 32; b++) ref_deadline[p][b] += refresh_bound() - last_bound;
      end
    end
    last_bound = refresh_bound();

    // hold recovery while in reset
    if (!active) begin
      since_reset = 0;
    end else if (!rst_n) begin
      since_reset = 0;
      awaiting_prea[0] = 1;
      awaiting_prea[1] = 1;
      if (row_valid != 0 || col_valid != 0) begin
        $display("ERROR %0.3f ns: channel %0d command slot valid in pclk reset", $realtime, channel);
        errors++;
      end
    end else begin
      since_reset++;
      for (int p = 0; p < 2; p++) begin
        logic [1:0] op;
        logic [4:0] rbank;
        logic [4:0] cbank;
        op = row_op[p * 2 +: 2];
        rbank = row_bank[p * 5 +: 5];
        cbank = col_bank[p * 5 +: 5];

        // PREA first after reset, RECOVERY cycles late
        // The reset ends at the second edge after the pin rises and the cycle after that edge is the first, so
        // a command in cycle n after the reset is sampled here at edge n + 2 of since_reset.
        if (awaiting_prea[p] && (row_valid[p] || col_valid[p])) begin
          if (!row_valid[p] || op != 2'(OP_PREA) || col_valid[p]) begin
            violation(p, "first command after reset is not PREA alone");
          end
          if (recovery == int'(registers_hi[144 +: 16])) begin
            if (since_reset - 2 != recovery + 1) begin
              violation(p, $sformatf("PREA in cycle %0d after reset, RECOVERY %0d puts it in cycle %0d",
                                     since_reset - 2, recovery, recovery + 1));
            end
          end else if (since_reset - 1 < recovery) begin
            violation(p, $sformatf("PREA %0d cycles after reset, RECOVERY is %0d", since_reset - 1, recovery));
          end
          awaiting_prea[p] = 0;
        end

        if (row_valid[p] && col_valid[p] && rbank == cbank) begin
          violation(p, $sformatf("row and column slot both on bank %0d", rbank));
        end

        if (row_valid[p]) row_command(p, int'(op), rbank, row_addr[p * 15 +: 15]);
        if (col_valid[p]) column_command(p, col_write[p], cbank);
        if (row_valid[p] && op == 2'(OP_PREA)) restart_refresh_window(p);

        // refresh deadline of every bank
        if (!refresh_on || awaiting_prea[p]) begin
          restart_refresh_window(p);
        end else begin
          for (int b = 0; b < 32; b++) begin
            if (cycle > ref_deadline[p][b]) begin
              violation(p, $sformatf("bank %0d not refreshed for %0d cycles", b, refresh_bound()));
              ref_deadline[p][b] = cycle + refresh_bound();
            end
          end
        end
      end
    end
  end

endmodule
