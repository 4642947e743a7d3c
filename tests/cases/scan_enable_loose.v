// Two scan flops, the second with its enable gated by test_mode

module hbmc_chan (clk,
    scan_en,
    test_mode,
    d0,
    d1,
    scan_in0,
    scan_out0);
 input clk;
 input scan_en;
 input test_mode;
 input d0;
 input d1;
 input scan_in0;
 output scan_out0;

 wire net1;
 wire net2;
 wire q0;

 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 AND2x2_ASAP7_75t_R _1_ (.A(net1),
    .B(test_mode),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \first_reg  (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(net1),
    .SI(scan_in0));
 SDFHx1_ASAP7_75t_L \second_reg  (.CLK(clk),
    .QN(scan_out0),
    .D(d1),
    .SE(net2),
    .SI(q0));
endmodule
