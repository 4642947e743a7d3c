// Stitched scan chains with chain 1 broken: g2 takes its scan input from g0

module hbmc_chan(fclk, pclk, rclk, rst_fclk_n, test_mode, scan_en, line_valid, scan_in0, scan_in1, scan_in2, scan_out0, scan_out1, scan_out2, line_credit);
  input fclk;
  wire fclk;
  input pclk;
  wire pclk;
  input rclk;
  wire rclk;
  input rst_fclk_n;
  wire rst_fclk_n;
  input test_mode;
  wire test_mode;
  input scan_en;
  wire scan_en;
  input line_valid;
  wire line_valid;
  input scan_in0;
  wire scan_in0;
  input scan_in1;
  wire scan_in1;
  input scan_in2;
  wire scan_in2;
  output scan_out0;
  wire scan_out0;
  output scan_out1;
  wire scan_out1;
  output scan_out2;
  wire scan_out2;
  output line_credit;
  wire line_credit;
  wire fclk_gated;
  wire fclk_buf1;
  wire fclk_buf2;
  wire fclk_buf3;
  wire fclk_buf4;
  wire fclk_buf5;
  wire fclk_buf6;
  wire fclk_buf7;
  wire fclk_buf8;
  wire fclk_buf9;
  wire fclk_buf10;
  wire pclk_buf;
  wire scan_in0_buf;
  wire scan_hop_latched;
  wire f0_qn;
  wire f0_d;
  wire f1_qn;
  wire f1_d;
  wire f2_qn;
  wire f2_d;
  wire f3_qn;
  wire f3_d;
  wire f4_qn;
  wire f4_d;
  wire g0_qn;
  wire g0_d;
  wire g1_qn;
  wire g1_d;
  wire g2_qn;
  wire g2_d;
  wire g3_qn;
  wire g3_d;
  wire h0_qn;
  wire h0_d;
  wire h1_qn;
  wire h1_d;
  wire h2_qn;
  wire h2_d;
  wire k0_qn;
  wire k0_d;
  wire k1_qn;
  wire k1_d;

  ICGx1_ASAP7_75t_R fclk_gate (
    .CLK(fclk),
    .ENA(line_valid),
    .GCLK(fclk_gated),
    .SE(scan_en)
  );
  BUFx2_ASAP7_75t_L fclk_buf1_driver (
    .A(fclk),
    .Y(fclk_buf1)
  );
  BUFx2_ASAP7_75t_L fclk_buf2_driver (
    .A(fclk_buf1),
    .Y(fclk_buf2)
  );
  BUFx2_ASAP7_75t_L fclk_buf3_driver (
    .A(fclk_buf2),
    .Y(fclk_buf3)
  );
  BUFx2_ASAP7_75t_L fclk_buf4_driver (
    .A(fclk_buf3),
    .Y(fclk_buf4)
  );
  BUFx2_ASAP7_75t_L fclk_buf5_driver (
    .A(fclk_buf4),
    .Y(fclk_buf5)
  );
  BUFx2_ASAP7_75t_L fclk_buf6_driver (
    .A(fclk_buf5),
    .Y(fclk_buf6)
  );
  BUFx2_ASAP7_75t_L fclk_buf7_driver (
    .A(fclk_buf6),
    .Y(fclk_buf7)
  );
  BUFx2_ASAP7_75t_L fclk_buf8_driver (
    .A(fclk_buf7),
    .Y(fclk_buf8)
  );
  BUFx2_ASAP7_75t_L fclk_buf9_driver (
    .A(fclk_buf8),
    .Y(fclk_buf9)
  );
  BUFx2_ASAP7_75t_L fclk_buf10_driver (
    .A(fclk_buf9),
    .Y(fclk_buf10)
  );
  BUFx2_ASAP7_75t_L pclk_buf_driver (
    .A(pclk),
    .Y(pclk_buf)
  );
  BUFx2_ASAP7_75t_L scan_in0_buf_driver (
    .A(scan_in0),
    .Y(scan_in0_buf)
  );

  NAND2x1_ASAP7_75t_L f0_logic (
    .A(line_valid),
    .B(line_valid),
    .Y(f0_d)
  );
  SDFHx1_ASAP7_75t_L f0_reg (
    .CLK(fclk),
    .D(f0_d),
    .QN(f0_qn),
    .SE(scan_en),
    .SI(scan_in0_buf)
  );
  NAND2x1_ASAP7_75t_L f1_logic (
    .A(line_valid),
    .B(f0_qn),
    .Y(f1_d)
  );
  SDFHx1_ASAP7_75t_L f1_reg (
    .CLK(fclk_gated),
    .D(f1_d),
    .QN(f1_qn),
    .SE(scan_en),
    .SI(f0_qn)
  );
  NAND2x1_ASAP7_75t_L f2_logic (
    .A(line_valid),
    .B(f1_qn),
    .Y(f2_d)
  );
  SDFHx1_ASAP7_75t_L f2_reg (
    .CLK(fclk_buf10),
    .D(f2_d),
    .QN(f2_qn),
    .SE(scan_en),
    .SI(f1_qn)
  );
  NAND2x1_ASAP7_75t_L f3_logic (
    .A(line_valid),
    .B(f2_qn),
    .Y(f3_d)
  );
  SDFHx2_ASAP7_75t_L f3_reg (
    .CLK(fclk),
    .D(f3_d),
    .QN(f3_qn),
    .SE(scan_en),
    .SI(f2_qn)
  );
  NAND2x1_ASAP7_75t_L f4_logic (
    .A(line_valid),
    .B(f3_qn),
    .Y(f4_d)
  );
  SDFHx1_ASAP7_75t_L f4_reg (
    .CLK(fclk_gated),
    .D(f4_d),
    .QN(f4_qn),
    .SE(scan_en),
    .SI(f3_qn)
  );
  BUFx2_ASAP7_75t_L scan_out0_driver (
    .A(f4_qn),
    .Y(scan_out0)
  );
  NAND2x1_ASAP7_75t_L g0_logic (
    .A(line_valid),
    .B(line_valid),
    .Y(g0_d)
  );
  SDFHx1_ASAP7_75t_L g0_reg (
    .CLK(pclk),
    .D(g0_d),
    .QN(g0_qn),
    .SE(scan_en),
    .SI(scan_in1)
  );
  NAND2x1_ASAP7_75t_L g1_logic (
    .A(line_valid),
    .B(g0_qn),
    .Y(g1_d)
  );
  SDFHx1_ASAP7_75t_L g1_reg (
    .CLK(pclk_buf),
    .D(g1_d),
    .QN(g1_qn),
    .SE(scan_en),
    .SI(g0_qn)
  );
  NAND2x1_ASAP7_75t_L g2_logic (
    .A(line_valid),
    .B(g1_qn),
    .Y(g2_d)
  );
  SDFHx1_ASAP7_75t_L g2_reg (
    .CLK(pclk),
    .D(g2_d),
    .QN(g2_qn),
    .SE(scan_en),
    .SI(g0_qn)
  );
  NAND2x1_ASAP7_75t_L g3_logic (
    .A(line_valid),
    .B(g2_qn),
    .Y(g3_d)
  );
  SDFHx4_ASAP7_75t_L g3_reg (
    .CLK(pclk),
    .D(g3_d),
    .QN(g3_qn),
    .SE(scan_en),
    .SI(g2_qn)
  );
  BUFx2_ASAP7_75t_L scan_out1_driver (
    .A(g3_qn),
    .Y(scan_out1)
  );
  NAND2x1_ASAP7_75t_L h0_logic (
    .A(line_valid),
    .B(line_valid),
    .Y(h0_d)
  );
  SDFHx1_ASAP7_75t_L h0_reg (
    .CLK(rclk),
    .D(h0_d),
    .QN(h0_qn),
    .SE(scan_en),
    .SI(scan_in2)
  );
  NAND2x1_ASAP7_75t_L h1_logic (
    .A(line_valid),
    .B(h0_qn),
    .Y(h1_d)
  );
  SDFHx1_ASAP7_75t_L h1_reg (
    .CLK(rclk),
    .D(h1_d),
    .QN(h1_qn),
    .SE(scan_en),
    .SI(h0_qn)
  );
  NAND2x1_ASAP7_75t_L h2_logic (
    .A(line_valid),
    .B(h1_qn),
    .Y(h2_d)
  );
  SDFHx1_ASAP7_75t_L h2_reg (
    .CLK(rclk),
    .D(h2_d),
    .QN(h2_qn),
    .SE(scan_en),
    .SI(h1_qn)
  );
  DLLx1_ASAP7_75t_L scan_hop_lockup (
    .CLK(rclk),
    .D(h2_qn),
    .Q(scan_hop_latched)
  );
  NAND2x1_ASAP7_75t_L k0_logic (
    .A(line_valid),
    .B(h2_qn),
    .Y(k0_d)
  );
  SDFHx1_ASAP7_75t_L k0_reg (
    .CLK(fclk),
    .D(k0_d),
    .QN(k0_qn),
    .SE(scan_en),
    .SI(scan_hop_latched)
  );
  NAND2x1_ASAP7_75t_L k1_logic (
    .A(line_valid),
    .B(k0_qn),
    .Y(k1_d)
  );
  SDFHx3_ASAP7_75t_L k1_reg (
    .CLK(fclk),
    .D(k1_d),
    .QN(k1_qn),
    .SE(scan_en),
    .SI(k0_qn)
  );
  BUFx2_ASAP7_75t_L scan_out2_driver (
    .A(k1_qn),
    .Y(scan_out2)
  );
  AND2x2_ASAP7_75t_L credit_logic (
    .A(f0_qn),
    .B(rst_fclk_n),
    .Y(line_credit)
  );
endmodule
