// Partition cut down to two valids; the tag valid flop has no reset

module hbmc_chan(fclk, pclk, rst_fclk_n, rst_pclk_n, test_mode, scan_en, line_valid, line_credit, tag_valid);
  input fclk;
  wire fclk;
  input pclk;
  wire pclk;
  input rst_fclk_n;
  wire rst_fclk_n;
  input rst_pclk_n;
  wire rst_pclk_n;
  input test_mode;
  wire test_mode;
  input scan_en;
  wire scan_en;
  input line_valid;
  wire line_valid;
  output line_credit;
  wire line_credit;
  output tag_valid;
  wire tag_valid;
  wire one;
  wire fclk_stage1_n;
  wire fclk_stage1;
  wire fclk_stage2_n;
  wire fclk_rst_n;
  wire pclk_stage1_n;
  wire pclk_stage1;
  wire pclk_stage2_n;
  wire pclk_rst_n;
  wire credit_d;
  wire credit_n;
  wire credit;
  wire tag_d;
  wire tag_n;
  wire tag;

  TIEHIx1_ASAP7_75t_L tie_one (
    .H(one)
  );

  // fclk reset synchronizer
  DFFASRHQNx1_ASAP7_75t_L \u_fclk_reset.stage1_reg  (
    .CLK(fclk),
    .D(one),
    .QN(fclk_stage1_n),
    .RESETN(rst_fclk_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L fclk_stage1_inv (
    .A(fclk_stage1_n),
    .Y(fclk_stage1)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_fclk_reset.stage2_reg  (
    .CLK(fclk),
    .D(fclk_stage1),
    .QN(fclk_stage2_n),
    .RESETN(rst_fclk_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L fclk_stage2_inv (
    .A(fclk_stage2_n),
    .Y(fclk_rst_n)
  );

  // pclk reset synchronizer
  DFFASRHQNx1_ASAP7_75t_L \u_pclk_reset.stage1_reg  (
    .CLK(pclk),
    .D(one),
    .QN(pclk_stage1_n),
    .RESETN(rst_pclk_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L pclk_stage1_inv (
    .A(pclk_stage1_n),
    .Y(pclk_stage1)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_pclk_reset.stage2_reg  (
    .CLK(pclk),
    .D(pclk_stage1),
    .QN(pclk_stage2_n),
    .RESETN(rst_pclk_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L pclk_stage2_inv (
    .A(pclk_stage2_n),
    .Y(pclk_rst_n)
  );

  // Credit flop, synchronous reset
  AND2x2_ASAP7_75t_L credit_and (
    .A(line_valid),
    .B(fclk_rst_n),
    .Y(credit_d)
  );
  DFFHQNx1_ASAP7_75t_L credit_q_reg (
    .CLK(fclk),
    .D(credit_d),
    .QN(credit_n)
  );
  INVx1_ASAP7_75t_L credit_inv (
    .A(credit_n),
    .Y(credit)
  );
  AND2x2_ASAP7_75t_L credit_gate (
    .A(credit),
    .B(fclk_rst_n),
    .Y(line_credit)
  );

  // Tag valid flop, set by line_valid and never cleared
  OR2x2_ASAP7_75t_L tag_or (
    .A(tag),
    .B(line_valid),
    .Y(tag_d)
  );
  DFFHQNx1_ASAP7_75t_L tag_q_reg (
    .CLK(pclk),
    .D(tag_d),
    .QN(tag_n)
  );
  INVx1_ASAP7_75t_L tag_inv (
    .A(tag_n),
    .Y(tag)
  );
  AND2x2_ASAP7_75t_L tag_gate (
    .A(tag),
    .B(pclk_rst_n),
    .Y(tag_valid)
  );
endmodule
