// Komatiite-HBMC top level

module hbmc (
    input  logic        fclk,
    input  logic        pclk0,
    input  logic        pclk1,
    input  logic        pclk2,
    input  logic        pclk3,
    input  logic        pclk4,
    input  logic        pclk5,
    input  logic        pclk6,
    input  logic        pclk7,
    input  logic        rclk,
    input  logic        sclk,
    input  logic        rst_fclk_n,
    // The raw pclk resets also feed each slice's synchronizer into fclk.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_pclk0_n,
    input  logic        rst_pclk1_n,
    input  logic        rst_pclk2_n,
    input  logic        rst_pclk3_n,
    input  logic        rst_pclk4_n,
    input  logic        rst_pclk5_n,
    input  logic        rst_pclk6_n,
    input  logic        rst_pclk7_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        rst_rclk_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        req0_valid,
    output logic        req0_ready,
    input  logic [57:0] req0_addr,
    input  logic [31:0] req0_host,
    input  logic        req0_write,
    input  logic [1:0]  req0_mask,
    input  logic [2:0]  req0_parity,
    output logic        req0_alloc_valid,
    output logic        req0_alloc_seq,
    output logic [2:0]  req0_alloc_chan,
    output logic [5:0]  req0_alloc_slot,

    input  logic        req1_valid,
    output logic        req1_ready,
    input  logic [57:0] req1_addr,
    input  logic [31:0] req1_host,
    input  logic        req1_write,
    input  logic [1:0]  req1_mask,
    input  logic [2:0]  req1_parity,
    output logic        req1_alloc_valid,
    output logic        req1_alloc_seq,
    output logic [2:0]  req1_alloc_chan,
    output logic [5:0]  req1_alloc_slot,

    input  logic        req2_valid,
    output logic        req2_ready,
    input  logic [57:0] req2_addr,
    input  logic [31:0] req2_host,
    input  logic        req2_write,
    input  logic [1:0]  req2_mask,
    input  logic [2:0]  req2_parity,
    output logic        req2_alloc_valid,
    output logic        req2_alloc_seq,
    output logic [2:0]  req2_alloc_chan,
    output logic [5:0]  req2_alloc_slot,

    input  logic        req3_valid,
    output logic        req3_ready,
    input  logic [57:0] req3_addr,
    input  logic [31:0] req3_host,
    input  logic        req3_write,
    input  logic [1:0]  req3_mask,
    input  logic [2:0]  req3_parity,
    output logic        req3_alloc_valid,
    output logic        req3_alloc_seq,
    output logic [2:0]  req3_alloc_chan,
    output logic [5:0]  req3_alloc_slot,

    input  logic        req4_valid,
    output logic        req4_ready,
    input  logic [57:0] req4_addr,
    input  logic [31:0] req4_host,
    input  logic        req4_write,
    input  logic [1:0]  req4_mask,
    input  logic [2:0]  req4_parity,
    output logic        req4_alloc_valid,
    output logic        req4_alloc_seq,
    output logic [2:0]  req4_alloc_chan,
    output logic [5:0]  req4_alloc_slot,

    input  logic        req5_valid,
    output logic        req5_ready,
    input  logic [57:0] req5_addr,
    input  logic [31:0] req5_host,
    input  logic        req5_write,
    input  logic [1:0]  req5_mask,
    input  logic [2:0]  req5_parity,
    output logic        req5_alloc_valid,
    output logic        req5_alloc_seq,
    output logic [2:0]  req5_alloc_chan,
    output logic [5:0]  req5_alloc_slot,

    input  logic        req6_valid,
    output logic        req6_ready,
    input  logic [57:0] req6_addr,
    input  logic [31:0] req6_host,
    input  logic        req6_write,
    input  logic [1:0]  req6_mask,
    input  logic [2:0]  req6_parity,
    output logic        req6_alloc_valid,
    output logic        req6_alloc_seq,
    output logic [2:0]  req6_alloc_chan,
    output logic [5:0]  req6_alloc_slot,

    input  logic        req7_valid,
    output logic        req7_ready,
    input  logic [57:0] req7_addr,
    input  logic [31:0] req7_host,
    input  logic        req7_write,
    input  logic [1:0]  req7_mask,
    input  logic [2:0]  req7_parity,
    output logic        req7_alloc_valid,
    output logic        req7_alloc_seq,
    output logic [2:0]  req7_alloc_chan,
    output logic [5:0]  req7_alloc_slot,

    output logic        rel0_valid,
    input  logic        rel0_ready,
    output logic [5:0]  rel0_slot,
    output logic [2:0]  rel0_port,
    output logic [31:0] rel0_host,
    output logic        rel0_write,
    output logic [1:0]  rel0_mask,
    output logic [1:0]  rel0_status,

    output logic        rel1_valid,
    input  logic        rel1_ready,
    output logic [5:0]  rel1_slot,
    output logic [2:0]  rel1_port,
    output logic [31:0] rel1_host,
    output logic        rel1_write,
    output logic [1:0]  rel1_mask,
    output logic [1:0]  rel1_status,

    output logic        rel2_valid,
    input  logic        rel2_ready,
    output logic [5:0]  rel2_slot,
    output logic [2:0]  rel2_port,
    output logic [31:0] rel2_host,
    output logic        rel2_write,
    output logic [1:0]  rel2_mask,
    output logic [1:0]  rel2_status,

    output logic        rel3_valid,
    input  logic        rel3_ready,
    output logic [5:0]  rel3_slot,
    output logic [2:0]  rel3_port,
    output logic [31:0] rel3_host,
    output logic        rel3_write,
    output logic [1:0]  rel3_mask,
    output logic [1:0]  rel3_status,

    output logic        rel4_valid,
    input  logic        rel4_ready,
    output logic [5:0]  rel4_slot,
    output logic [2:0]  rel4_port,
    output logic [31:0] rel4_host,
    output logic        rel4_write,
    output logic [1:0]  rel4_mask,
    output logic [1:0]  rel4_status,

    output logic        rel5_valid,
    input  logic        rel5_ready,
    output logic [5:0]  rel5_slot,
    output logic [2:0]  rel5_port,
    output logic [31:0] rel5_host,
    output logic        rel5_write,
    output logic [1:0]  rel5_mask,
    output logic [1:0]  rel5_status,

    output logic        rel6_valid,
    input  logic        rel6_ready,
    output logic [5:0]  rel6_slot,
    output logic [2:0]  rel6_port,
    output logic [31:0] rel6_host,
    output logic        rel6_write,
    output logic [1:0]  rel6_mask,
    output logic [1:0]  rel6_status,

    output logic        rel7_valid,
    input  logic        rel7_ready,
    output logic [5:0]  rel7_slot,
    output logic [2:0]  rel7_port,
    output logic [31:0] rel7_host,
    output logic        rel7_write,
    output logic [1:0]  rel7_mask,
    output logic [1:0]  rel7_status,

    output logic [1:0]  cmd0_row_valid,
    output logic [3:0]  cmd0_row_op,
    output logic [9:0]  cmd0_row_bank,
    output logic [29:0] cmd0_row_addr,
    output logic [1:0]  cmd0_col_valid,
    output logic [1:0]  cmd0_col_write,
    output logic [9:0]  cmd0_col_bank,
    output logic [9:0]  cmd0_col_addr,
    output logic [1:0]  tag0_valid,
    output logic [1:0]  tag0_write,
    output logic [11:0] tag0_slot,
    input  logic [1:0]  ecc0_valid,
    input  logic [11:0] ecc0_slot,
    input  logic [1:0]  ecc0_ok,

    output logic [1:0]  cmd1_row_valid,
    output logic [3:0]  cmd1_row_op,
    output logic [9:0]  cmd1_row_bank,
    output logic [29:0] cmd1_row_addr,
    output logic [1:0]  cmd1_col_valid,
    output logic [1:0]  cmd1_col_write,
    output logic [9:0]  cmd1_col_bank,
    output logic [9:0]  cmd1_col_addr,
    output logic [1:0]  tag1_valid,
    output logic [1:0]  tag1_write,
    output logic [11:0] tag1_slot,
    input  logic [1:0]  ecc1_valid,
    input  logic [11:0] ecc1_slot,
    input  logic [1:0]  ecc1_ok,

    output logic [1:0]  cmd2_row_valid,
    output logic [3:0]  cmd2_row_op,
    output logic [9:0]  cmd2_row_bank,
    output logic [29:0] cmd2_row_addr,
    output logic [1:0]  cmd2_col_valid,
    output logic [1:0]  cmd2_col_write,
    output logic [9:0]  cmd2_col_bank,
    output logic [9:0]  cmd2_col_addr,
    output logic [1:0]  tag2_valid,
    output logic [1:0]  tag2_write,
    output logic [11:0] tag2_slot,
    input  logic [1:0]  ecc2_valid,
    input  logic [11:0] ecc2_slot,
    input  logic [1:0]  ecc2_ok,

    output logic [1:0]  cmd3_row_valid,
    output logic [3:0]  cmd3_row_op,
    output logic [9:0]  cmd3_row_bank,
    output logic [29:0] cmd3_row_addr,
    output logic [1:0]  cmd3_col_valid,
    output logic [1:0]  cmd3_col_write,
    output logic [9:0]  cmd3_col_bank,
    output logic [9:0]  cmd3_col_addr,
    output logic [1:0]  tag3_valid,
    output logic [1:0]  tag3_write,
    output logic [11:0] tag3_slot,
    input  logic [1:0]  ecc3_valid,
    input  logic [11:0] ecc3_slot,
    input  logic [1:0]  ecc3_ok,

    output logic [1:0]  cmd4_row_valid,
    output logic [3:0]  cmd4_row_op,
    output logic [9:0]  cmd4_row_bank,
    output logic [29:0] cmd4_row_addr,
    output logic [1:0]  cmd4_col_valid,
    output logic [1:0]  cmd4_col_write,
    output logic [9:0]  cmd4_col_bank,
    output logic [9:0]  cmd4_col_addr,
    output logic [1:0]  tag4_valid,
    output logic [1:0]  tag4_write,
    output logic [11:0] tag4_slot,
    input  logic [1:0]  ecc4_valid,
    input  logic [11:0] ecc4_slot,
    input  logic [1:0]  ecc4_ok,

    output logic [1:0]  cmd5_row_valid,
    output logic [3:0]  cmd5_row_op,
    output logic [9:0]  cmd5_row_bank,
    output logic [29:0] cmd5_row_addr,
    output logic [1:0]  cmd5_col_valid,
    output logic [1:0]  cmd5_col_write,
    output logic [9:0]  cmd5_col_bank,
    output logic [9:0]  cmd5_col_addr,
    output logic [1:0]  tag5_valid,
    output logic [1:0]  tag5_write,
    output logic [11:0] tag5_slot,
    input  logic [1:0]  ecc5_valid,
    input  logic [11:0] ecc5_slot,
    input  logic [1:0]  ecc5_ok,

    output logic [1:0]  cmd6_row_valid,
    output logic [3:0]  cmd6_row_op,
    output logic [9:0]  cmd6_row_bank,
    output logic [29:0] cmd6_row_addr,
    output logic [1:0]  cmd6_col_valid,
    output logic [1:0]  cmd6_col_write,
    output logic [9:0]  cmd6_col_bank,
    output logic [9:0]  cmd6_col_addr,
    output logic [1:0]  tag6_valid,
    output logic [1:0]  tag6_write,
    output logic [11:0] tag6_slot,
    input  logic [1:0]  ecc6_valid,
    input  logic [11:0] ecc6_slot,
    input  logic [1:0]  ecc6_ok,

    output logic [1:0]  cmd7_row_valid,
    output logic [3:0]  cmd7_row_op,
    output logic [9:0]  cmd7_row_bank,
    output logic [29:0] cmd7_row_addr,
    output logic [1:0]  cmd7_col_valid,
    output logic [1:0]  cmd7_col_write,
    output logic [9:0]  cmd7_col_bank,
    output logic [9:0]  cmd7_col_addr,
    output logic [1:0]  tag7_valid,
    output logic [1:0]  tag7_write,
    output logic [11:0] tag7_slot,
    input  logic [1:0]  ecc7_valid,
    input  logic [11:0] ecc7_slot,
    input  logic [1:0]  ecc7_ok,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic        ring_in_ack,
    input  logic [15:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic        ring_out_ack,
    output logic [15:0] ring_out_addr,
    output logic [31:0] ring_out_data,

    // The top's own chains are stitched after placement, so their inputs stay
    // open here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_in0,
    input  logic        scan_in1,
    input  logic        scan_in2,
    input  logic        scan_in3,
    input  logic        scan_in4,
    input  logic        scan_in5,
    input  logic        scan_in6,
    input  logic        scan_in7,
    input  logic        scan_in8,
    input  logic        scan_in9,
    input  logic        scan_in10,
    input  logic        scan_in11,
    input  logic        scan_in12,
    input  logic        scan_in13,
    input  logic        scan_in14,
    input  logic        scan_in15,
    input  logic        scan_in16,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_in17,
    input  logic        scan_in18,
    input  logic        scan_in19,
    input  logic        scan_in20,
    input  logic        scan_in21,
    input  logic        scan_in22,
    input  logic        scan_in23,
    input  logic        scan_in24,
    input  logic        scan_in25,
    input  logic        scan_in26,
    input  logic        scan_in27,
    input  logic        scan_in28,
    input  logic        scan_in29,
    input  logic        scan_in30,
    input  logic        scan_in31,
    input  logic        scan_in32,
    input  logic        scan_in33,
    input  logic        scan_in34,
    input  logic        scan_in35,
    input  logic        scan_in36,
    input  logic        scan_in37,
    input  logic        scan_in38,
    input  logic        scan_in39,
    input  logic        scan_in40,
    input  logic        scan_in41,
    input  logic        scan_in42,
    input  logic        scan_in43,
    input  logic        scan_in44,
    input  logic        scan_in45,
    input  logic        scan_in46,
    input  logic        scan_in47,
    input  logic        scan_in48,
    input  logic        scan_in49,
    input  logic        scan_in50,
    input  logic        scan_in51,
    input  logic        scan_in52,
    input  logic        scan_in53,
    input  logic        scan_in54,
    input  logic        scan_in55,
    input  logic        scan_in56,
    input  logic        scan_in57,
    input  logic        scan_in58,
    input  logic        scan_in59,
    input  logic        scan_in60,
    input  logic        scan_in61,
    input  logic        scan_in62,
    input  logic        scan_in63,
    input  logic        scan_in64,
    output logic        scan_out0,
    output logic        scan_out1,
    output logic        scan_out2,
    output logic        scan_out3,
    output logic        scan_out4,
    output logic        scan_out5,
    output logic        scan_out6,
    output logic        scan_out7,
    output logic        scan_out8,
    output logic        scan_out9,
    output logic        scan_out10,
    output logic        scan_out11,
    output logic        scan_out12,
    output logic        scan_out13,
    output logic        scan_out14,
    output logic        scan_out15,
    output logic        scan_out16,
    output logic        scan_out17,
    output logic        scan_out18,
    output logic        scan_out19,
    output logic        scan_out20,
    output logic        scan_out21,
    output logic        scan_out22,
    output logic        scan_out23,
    output logic        scan_out24,
    output logic        scan_out25,
    output logic        scan_out26,
    output logic        scan_out27,
    output logic        scan_out28,
    output logic        scan_out29,
    output logic        scan_out30,
    output logic        scan_out31,
    output logic        scan_out32,
    output logic        scan_out33,
    output logic        scan_out34,
    output logic        scan_out35,
    output logic        scan_out36,
    output logic        scan_out37,
    output logic        scan_out38,
    output logic        scan_out39,
    output logic        scan_out40,
    output logic        scan_out41,
    output logic        scan_out42,
    output logic        scan_out43,
    output logic        scan_out44,
    output logic        scan_out45,
    output logic        scan_out46,
    output logic        scan_out47,
    output logic        scan_out48,
    output logic        scan_out49,
    output logic        scan_out50,
    output logic        scan_out51,
    output logic        scan_out52,
    output logic        scan_out53,
    output logic        scan_out54,
    output logic        scan_out55,
    output logic        scan_out56,
    output logic        scan_out57,
    output logic        scan_out58,
    output logic        scan_out59,
    output logic        scan_out60,
    output logic        scan_out61,
    output logic        scan_out62,
    output logic        scan_out63,
    output logic        scan_out64
);

    logic              fclk_root;
    logic [7:0]        pclk_root;
    logic              rclk_root;
    logic              fclk_rst_n;
    logic [7:0]        pclk_rst_n;
    logic              rclk_rst_n;
    logic [7:0]        pclk_pin;
    logic [7:0]        rst_pclk_pin_n;

    logic              enable;
    logic              enable_next;
    logic [29:0]       region_base;
    logic [4:0]        chan_fold;
    logic [1:0]        retry_limit;
    logic [15:0]       drain_cycles;
    logic              reg_req;
    logic              reg_write;
    logic [11:0]       reg_addr;
    logic [31:0]       reg_wdata;
    logic              reg_ack;
    logic [31:0]       reg_rdata;

    logic [7:0]        req_valid;
    logic [7:0]        req_ready;
    logic [7:0][57:0]  req_addr;
    logic [7:0][31:0]  req_host;
    logic [7:0]        req_write;
    logic [7:0][1:0]   req_mask;
    logic [7:0][2:0]   req_parity;
    logic [7:0]        alloc_valid;
    logic [7:0]        alloc_seq;
    logic [7:0][2:0]   alloc_chan;
    logic [7:0][5:0]   alloc_slot;

    logic [7:0][1:0]       cand_valid;
    logic [7:0][1:0][7:0]  cand_chan_onehot;
    logic [7:0][1:0]       cand_error;
    logic [7:0][1:0][31:0] cand_host;
    logic [7:0][1:0]       cand_write;
    logic [7:0][1:0][1:0]  cand_mask;
    logic [7:0][1:0][4:0]  cand_bank;
    logic [7:0][1:0][14:0] cand_row;
    logic [7:0][1:0][4:0]  cand_col;
    logic [7:0][1:0]       port_grant;
    logic [7:0][1:0][5:0]  port_grant_slot;

    logic [7:0]        grant_valid;
    logic [7:0][1:0]   grant_kind;
    logic [7:0][5:0]   grant_slot;
    logic [7:0][2:0]   grant_port;
    logic [7:0][31:0]  grant_host;
    logic [7:0]        grant_write;
    logic [7:0][1:0]   grant_mask;
    logic [7:0][4:0]   grant_bank;
    logic [7:0][14:0]  grant_row;
    logic [7:0][4:0]   grant_col;
    logic [7:0]        slot_push;
    logic [7:0][5:0]   slot_push_id;
    logic [7:0]        replay_req;
    logic [7:0]        replay_cancel;
    logic [7:0]        chan_open;
    logic [7:0]        chan_reset;
    logic [7:0]        credit_return;
    logic [7:0]        draining;

    logic [7:0]        line_valid;
    logic [7:0]        line_write;
    logic [7:0][1:0]   line_mask;
    logic [7:0][5:0]   line_slot;
    logic [7:0][4:0]   line_bank;
    logic [7:0][14:0]  line_row;
    logic [7:0][4:0]   line_col;
    logic [7:0]        line_credit;
    logic [7:0]        line_open;
    logic [7:0]        line_idle;

    logic [7:0][1:0]   tag_valid;
    logic [7:0][1:0]   tag_write;
    logic [7:0][11:0]  tag_slot;
    logic [7:0][1:0]   ecc_valid;
    logic [7:0][11:0]  ecc_slot;
    logic [7:0][1:0]   ecc_ok;
    logic [7:0]        event_valid;
    logic [7:0][1:0]   event_write_valid;
    logic [7:0][11:0]  event_write_slot;
    logic [7:0][1:0]   event_ecc_valid;
    logic [7:0][11:0]  event_ecc_slot;
    logic [7:0][1:0]   event_ecc_ok;
    logic [7:0]        reads_idle;

    logic [7:0]        rel_valid;
    logic [7:0]        rel_ready;
    logic [7:0][5:0]   rel_slot;
    logic [7:0][2:0]   rel_port;
    logic [7:0][31:0]  rel_host;
    logic [7:0]        rel_write;
    logic [7:0][1:0]   rel_mask;
    logic [7:0][1:0]   rel_status;

    logic [8:0]        ring_valid;
    logic [8:0]        ring_write;
    logic [8:0]        ring_ack;
    logic [8:0][15:0]  ring_addr;
    logic [8:0][31:0]  ring_data;

    // Clock roots
    assign pclk_pin = {pclk7, pclk6, pclk5, pclk4, pclk3, pclk2, pclk1, pclk0};

    hbmc_clock_mux u_mux_fclk (
        .clk_func  (fclk),
        .clk_test  (sclk),
        .test_mode (test_mode),
        .clk_out   (fclk_root)
    );

    for (genvar c = 0; c < 8; c++) begin : g_pclk
        hbmc_clock_mux u_mux_pclk (
            .clk_func  (pclk_pin[c]),
            .clk_test  (sclk),
            .test_mode (test_mode),
            .clk_out   (pclk_root[c])
        );
    end

    hbmc_clock_mux u_mux_rclk (
        .clk_func  (rclk),
        .clk_test  (sclk),
        .test_mode (test_mode),
        .clk_out   (rclk_root)
    );

    // Reset synchronizers
    assign rst_pclk_pin_n = {rst_pclk7_n, rst_pclk6_n, rst_pclk5_n, rst_pclk4_n,
                             rst_pclk3_n, rst_pclk2_n, rst_pclk1_n, rst_pclk0_n};

    hbmc_reset_sync u_reset_fclk (
        .clk       (fclk_root),
        .rst_in_n  (rst_fclk_n),
        .test_mode (test_mode),
        .rst_out_n (fclk_rst_n)
    );

    for (genvar c = 0; c < 8; c++) begin : g_reset_pclk
        hbmc_reset_sync u_reset_pclk (
            .clk       (pclk_root[c]),
            .rst_in_n  (rst_pclk_pin_n[c]),
            .test_mode (test_mode),
            .rst_out_n (pclk_rst_n[c])
        );
    end

    hbmc_reset_sync u_reset_rclk (
        .clk       (rclk_root),
        .rst_in_n  (rst_rclk_n),
        .test_mode (test_mode),
        .rst_out_n (rclk_rst_n)
    );

    // Gather request ports
    assign req_valid = {req7_valid, req6_valid, req5_valid, req4_valid,
                        req3_valid, req2_valid, req1_valid, req0_valid};
    assign req_addr = {req7_addr, req6_addr, req5_addr, req4_addr,
                       req3_addr, req2_addr, req1_addr, req0_addr};
    assign req_host = {req7_host, req6_host, req5_host, req4_host,
                       req3_host, req2_host, req1_host, req0_host};
    assign req_write = {req7_write, req6_write, req5_write, req4_write,
                        req3_write, req2_write, req1_write, req0_write};
    assign req_mask = {req7_mask, req6_mask, req5_mask, req4_mask,
                       req3_mask, req2_mask, req1_mask, req0_mask};
    assign req_parity = {req7_parity, req6_parity, req5_parity, req4_parity,
                         req3_parity, req2_parity, req1_parity, req0_parity};

    assign {req7_ready, req6_ready, req5_ready, req4_ready,
            req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
    assign {req7_alloc_valid, req6_alloc_valid, req5_alloc_valid, req4_alloc_valid,
            req3_alloc_valid, req2_alloc_valid, req1_alloc_valid, req0_alloc_valid} = alloc_valid;
    assign {req7_alloc_seq, req6_alloc_seq, req5_alloc_seq, req4_alloc_seq,
            req3_alloc_seq, req2_alloc_seq, req1_alloc_seq, req0_alloc_seq} = alloc_seq;
    assign {req7_alloc_chan, req6_alloc_chan, req5_alloc_chan, req4_alloc_chan,
            req3_alloc_chan, req2_alloc_chan, req1_alloc_chan, req0_alloc_chan} = alloc_chan;
    assign {req7_alloc_slot, req6_alloc_slot, req5_alloc_slot, req4_alloc_slot,
            req3_alloc_slot, req2_alloc_slot, req1_alloc_slot, req0_alloc_slot} = alloc_slot;

    // Port stages
    for (genvar i = 0; i < 8; i++) begin : g_port
        hbmc_port u_port (
            .clk         (fclk_root),
            .rst_n       (fclk_rst_n),
            .check_rst_n (rst_fclk_n),
            .req_valid   (req_valid[i]),
            .req_ready   (req_ready[i]),
            .req_addr    (req_addr[i]),
            .req_host    (req_host[i]),
            .req_write   (req_write[i]),
            .req_mask    (req_mask[i]),
            .req_parity  (req_parity[i]),
            .alloc_valid (alloc_valid[i]),
            .alloc_seq   (alloc_seq[i]),
            .alloc_chan  (alloc_chan[i]),
            .alloc_slot  (alloc_slot[i]),
            .enable_next (enable_next),
            .region_base (region_base),
            .chan_fold   (chan_fold),
            .cand_valid  (cand_valid[i]),
            .cand_chan_onehot (cand_chan_onehot[i]),
            .cand_error  (cand_error[i]),
            .cand_host   (cand_host[i]),
            .cand_write  (cand_write[i]),
            .cand_mask   (cand_mask[i]),
            .cand_bank   (cand_bank[i]),
            .cand_row    (cand_row[i]),
            .cand_col    (cand_col[i]),
            .grant       (port_grant[i]),
            .grant_slot  (port_grant_slot[i])
        );
    end

    // Crossbar
    // The slot FIFO of each channel holds the slots that its slice offers
    // (Specification, Crossbar and credits); slice and crossbar share the
    // depth.
    localparam int SLOT_FIFO_DEPTH = 5;

    hbmc_xbar #(
        .SLOT_FIFO_DEPTH (SLOT_FIFO_DEPTH)
    ) u_xbar (
        .clk             (fclk_root),
        .rst_n           (fclk_rst_n),
        .check_rst_n     (rst_fclk_n),
        .enable          (enable),
        .cand_valid      (cand_valid),
        .cand_chan_onehot (cand_chan_onehot),
        .cand_error      (cand_error),
        .cand_host       (cand_host),
        .cand_write      (cand_write),
        .cand_mask       (cand_mask),
        .cand_bank       (cand_bank),
        .cand_row        (cand_row),
        .cand_col        (cand_col),
        .port_grant      (port_grant),
        .port_grant_slot (port_grant_slot),
        .grant_valid     (grant_valid),
        .grant_kind      (grant_kind),
        .grant_slot      (grant_slot),
        .grant_port      (grant_port),
        .grant_host      (grant_host),
        .grant_write     (grant_write),
        .grant_mask      (grant_mask),
        .grant_bank      (grant_bank),
        .grant_row       (grant_row),
        .grant_col       (grant_col),
        .slot_push       (slot_push),
        .slot_push_id    (slot_push_id),
        .replay_req      (replay_req),
        .replay_cancel   (replay_cancel),
        .chan_open       (chan_open),
        .chan_reset      (chan_reset),
        .credit_return   (credit_return)
    );

    // Registers and ring node
    hbmc_ring_node u_ring_node (
        .clk       (rclk_root),
        .rst_n     (rclk_rst_n),
        .in_valid  (ring_in_valid),
        .in_write  (ring_in_write),
        .in_ack    (ring_in_ack),
        .in_addr   (ring_in_addr),
        .in_data   (ring_in_data),
        .out_valid (ring_valid[0]),
        .out_write (ring_write[0]),
        .out_ack   (ring_ack[0]),
        .out_addr  (ring_addr[0]),
        .out_data  (ring_data[0]),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    hbmc_top_regs u_top_regs (
        .clk          (fclk_root),
        .rst_n        (fclk_rst_n),
        .req          (reg_req),
        .write        (reg_write),
        .addr         (reg_addr),
        .wdata        (reg_wdata),
        .ack          (reg_ack),
        .rdata        (reg_rdata),
        .enable       (enable),
        .enable_next  (enable_next),
        .region_base  (region_base),
        .chan_fold    (chan_fold),
        .retry_limit  (retry_limit),
        .drain_cycles (drain_cycles),
        .chan_open    (chan_open),
        .draining     (draining)
    );

    // Join slices and completion capture
    for (genvar c = 0; c < 8; c++) begin : g_slice
        hbmc_slice #(
            .SLOT_FIFO_DEPTH (SLOT_FIFO_DEPTH)
        ) u_slice (
            .clk               (fclk_root),
            .rst_n             (fclk_rst_n),
            .check_rst_n       (rst_fclk_n),
            .pclk_reset_n_raw  (rst_pclk_pin_n[c]),
            .retry_limit       (retry_limit),
            .drain_cycles      (drain_cycles),
            .grant_valid       (grant_valid[c]),
            .grant_kind        (grant_kind[c]),
            .grant_slot        (grant_slot[c]),
            .grant_port        (grant_port[c]),
            .grant_host        (grant_host[c]),
            .grant_write       (grant_write[c]),
            .grant_mask        (grant_mask[c]),
            .grant_bank        (grant_bank[c]),
            .grant_row         (grant_row[c]),
            .grant_col         (grant_col[c]),
            .slot_push         (slot_push[c]),
            .slot_push_id      (slot_push_id[c]),
            .replay_req        (replay_req[c]),
            .replay_cancel     (replay_cancel[c]),
            .chan_open         (chan_open[c]),
            .chan_reset_slice  (chan_reset[c]),
            .credit_return_slice (credit_return[c]),
            .draining          (draining[c]),
            .line_valid        (line_valid[c]),
            .line_write        (line_write[c]),
            .line_mask         (line_mask[c]),
            .line_slot         (line_slot[c]),
            .line_bank         (line_bank[c]),
            .line_row          (line_row[c]),
            .line_col          (line_col[c]),
            .line_credit       (line_credit[c]),
            .line_open         (line_open[c]),
            .line_idle         (line_idle[c]),
            .event_valid       (event_valid[c]),
            .event_write_valid (event_write_valid[c]),
            .event_write_slot  (event_write_slot[c]),
            .event_ecc_valid   (event_ecc_valid[c]),
            .event_ecc_slot    (event_ecc_slot[c]),
            .event_ecc_ok      (event_ecc_ok[c]),
            .reads_idle        (reads_idle[c]),
            .rel_valid         (rel_valid[c]),
            .rel_ready         (rel_ready[c]),
            .rel_slot          (rel_slot[c]),
            .rel_port          (rel_port[c]),
            .rel_host          (rel_host[c]),
            .rel_write         (rel_write[c]),
            .rel_mask          (rel_mask[c]),
            .rel_status        (rel_status[c])
        );

        hbmc_capture u_capture (
            .pclk              (pclk_root[c]),
            .pclk_rst_n        (pclk_rst_n[c]),
            .fclk              (fclk_root),
            .fclk_rst_n        (fclk_rst_n),
            .check_rst_n       (rst_fclk_n),
            .tag_valid         (tag_valid[c]),
            .tag_write         (tag_write[c]),
            .tag_slot          (tag_slot[c]),
            .ecc_valid         (ecc_valid[c]),
            .ecc_slot          (ecc_slot[c]),
            .ecc_ok            (ecc_ok[c]),
            .event_valid       (event_valid[c]),
            .event_write_valid (event_write_valid[c]),
            .event_write_slot  (event_write_slot[c]),
            .event_ecc_valid   (event_ecc_valid[c]),
            .event_ecc_slot    (event_ecc_slot[c]),
            .event_ecc_ok      (event_ecc_ok[c]),
            .reads_idle        (reads_idle[c])
        );
    end

    // Release ports
    assign {rel7_valid, rel6_valid, rel5_valid, rel4_valid,
            rel3_valid, rel2_valid, rel1_valid, rel0_valid} = rel_valid;
    assign {rel7_slot, rel6_slot, rel5_slot, rel4_slot,
            rel3_slot, rel2_slot, rel1_slot, rel0_slot} = rel_slot;
    assign {rel7_port, rel6_port, rel5_port, rel4_port,
            rel3_port, rel2_port, rel1_port, rel0_port} = rel_port;
    assign {rel7_host, rel6_host, rel5_host, rel4_host,
            rel3_host, rel2_host, rel1_host, rel0_host} = rel_host;
    assign {rel7_write, rel6_write, rel5_write, rel4_write,
            rel3_write, rel2_write, rel1_write, rel0_write} = rel_write;
    assign {rel7_mask, rel6_mask, rel5_mask, rel4_mask,
            rel3_mask, rel2_mask, rel1_mask, rel0_mask} = rel_mask;
    assign {rel7_status, rel6_status, rel5_status, rel4_status,
            rel3_status, rel2_status, rel1_status, rel0_status} = rel_status;
    assign rel_ready = {rel7_ready, rel6_ready, rel5_ready, rel4_ready,
                        rel3_ready, rel2_ready, rel1_ready, rel0_ready};

    // Issue tags and ECC status
    assign {tag7_valid, tag6_valid, tag5_valid, tag4_valid,
            tag3_valid, tag2_valid, tag1_valid, tag0_valid} = tag_valid;
    assign {tag7_write, tag6_write, tag5_write, tag4_write,
            tag3_write, tag2_write, tag1_write, tag0_write} = tag_write;
    assign {tag7_slot, tag6_slot, tag5_slot, tag4_slot,
            tag3_slot, tag2_slot, tag1_slot, tag0_slot} = tag_slot;
    assign ecc_valid = {ecc7_valid, ecc6_valid, ecc5_valid, ecc4_valid,
                        ecc3_valid, ecc2_valid, ecc1_valid, ecc0_valid};
    assign ecc_slot = {ecc7_slot, ecc6_slot, ecc5_slot, ecc4_slot,
                       ecc3_slot, ecc2_slot, ecc1_slot, ecc0_slot};
    assign ecc_ok = {ecc7_ok, ecc6_ok, ecc5_ok, ecc4_ok, ecc3_ok, ecc2_ok, ecc1_ok, ecc0_ok};

    // Channel partitions
    // The partitions are instantiated by hand, so that their instance names
    // are exactly u_chan0 to u_chan7 with no generate scope in front.
    hbmc_chan u_chan0 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[0]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk0_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in17),
        .scan_in1       (scan_in18),
        .scan_in2       (scan_in19),
        .scan_in3       (scan_in20),
        .scan_in4       (scan_in21),
        .scan_in5       (scan_in22),
        .scan_out0      (scan_out17),
        .scan_out1      (scan_out18),
        .scan_out2      (scan_out19),
        .scan_out3      (scan_out20),
        .scan_out4      (scan_out21),
        .scan_out5      (scan_out22),
        .line_valid     (line_valid[0]),
        .line_write     (line_write[0]),
        .line_mask      (line_mask[0]),
        .line_slot      (line_slot[0]),
        .line_bank      (line_bank[0]),
        .line_row       (line_row[0]),
        .line_col       (line_col[0]),
        .line_credit    (line_credit[0]),
        .line_open      (line_open[0]),
        .line_idle      (line_idle[0]),
        .cmd_row_valid  (cmd0_row_valid),
        .cmd_row_op     (cmd0_row_op),
        .cmd_row_bank   (cmd0_row_bank),
        .cmd_row_addr   (cmd0_row_addr),
        .cmd_col_valid  (cmd0_col_valid),
        .cmd_col_write  (cmd0_col_write),
        .cmd_col_bank   (cmd0_col_bank),
        .cmd_col_addr   (cmd0_col_addr),
        .tag_valid      (tag_valid[0]),
        .tag_write      (tag_write[0]),
        .tag_slot       (tag_slot[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_write  (ring_write[0]),
        .ring_in_ack    (ring_ack[0]),
        .ring_in_addr   (ring_addr[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_write (ring_write[1]),
        .ring_out_ack   (ring_ack[1]),
        .ring_out_addr  (ring_addr[1]),
        .ring_out_data  (ring_data[1])
    );

    hbmc_chan u_chan1 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[1]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk1_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in23),
        .scan_in1       (scan_in24),
        .scan_in2       (scan_in25),
        .scan_in3       (scan_in26),
        .scan_in4       (scan_in27),
        .scan_in5       (scan_in28),
        .scan_out0      (scan_out23),
        .scan_out1      (scan_out24),
        .scan_out2      (scan_out25),
        .scan_out3      (scan_out26),
        .scan_out4      (scan_out27),
        .scan_out5      (scan_out28),
        .line_valid     (line_valid[1]),
        .line_write     (line_write[1]),
        .line_mask      (line_mask[1]),
        .line_slot      (line_slot[1]),
        .line_bank      (line_bank[1]),
        .line_row       (line_row[1]),
        .line_col       (line_col[1]),
        .line_credit    (line_credit[1]),
        .line_open      (line_open[1]),
        .line_idle      (line_idle[1]),
        .cmd_row_valid  (cmd1_row_valid),
        .cmd_row_op     (cmd1_row_op),
        .cmd_row_bank   (cmd1_row_bank),
        .cmd_row_addr   (cmd1_row_addr),
        .cmd_col_valid  (cmd1_col_valid),
        .cmd_col_write  (cmd1_col_write),
        .cmd_col_bank   (cmd1_col_bank),
        .cmd_col_addr   (cmd1_col_addr),
        .tag_valid      (tag_valid[1]),
        .tag_write      (tag_write[1]),
        .tag_slot       (tag_slot[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_write  (ring_write[1]),
        .ring_in_ack    (ring_ack[1]),
        .ring_in_addr   (ring_addr[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_write (ring_write[2]),
        .ring_out_ack   (ring_ack[2]),
        .ring_out_addr  (ring_addr[2]),
        .ring_out_data  (ring_data[2])
    );

    hbmc_chan u_chan2 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[2]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk2_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in29),
        .scan_in1       (scan_in30),
        .scan_in2       (scan_in31),
        .scan_in3       (scan_in32),
        .scan_in4       (scan_in33),
        .scan_in5       (scan_in34),
        .scan_out0      (scan_out29),
        .scan_out1      (scan_out30),
        .scan_out2      (scan_out31),
        .scan_out3      (scan_out32),
        .scan_out4      (scan_out33),
        .scan_out5      (scan_out34),
        .line_valid     (line_valid[2]),
        .line_write     (line_write[2]),
        .line_mask      (line_mask[2]),
        .line_slot      (line_slot[2]),
        .line_bank      (line_bank[2]),
        .line_row       (line_row[2]),
        .line_col       (line_col[2]),
        .line_credit    (line_credit[2]),
        .line_open      (line_open[2]),
        .line_idle      (line_idle[2]),
        .cmd_row_valid  (cmd2_row_valid),
        .cmd_row_op     (cmd2_row_op),
        .cmd_row_bank   (cmd2_row_bank),
        .cmd_row_addr   (cmd2_row_addr),
        .cmd_col_valid  (cmd2_col_valid),
        .cmd_col_write  (cmd2_col_write),
        .cmd_col_bank   (cmd2_col_bank),
        .cmd_col_addr   (cmd2_col_addr),
        .tag_valid      (tag_valid[2]),
        .tag_write      (tag_write[2]),
        .tag_slot       (tag_slot[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_write  (ring_write[2]),
        .ring_in_ack    (ring_ack[2]),
        .ring_in_addr   (ring_addr[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_write (ring_write[3]),
        .ring_out_ack   (ring_ack[3]),
        .ring_out_addr  (ring_addr[3]),
        .ring_out_data  (ring_data[3])
    );

    hbmc_chan u_chan3 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[3]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk3_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in35),
        .scan_in1       (scan_in36),
        .scan_in2       (scan_in37),
        .scan_in3       (scan_in38),
        .scan_in4       (scan_in39),
        .scan_in5       (scan_in40),
        .scan_out0      (scan_out35),
        .scan_out1      (scan_out36),
        .scan_out2      (scan_out37),
        .scan_out3      (scan_out38),
        .scan_out4      (scan_out39),
        .scan_out5      (scan_out40),
        .line_valid     (line_valid[3]),
        .line_write     (line_write[3]),
        .line_mask      (line_mask[3]),
        .line_slot      (line_slot[3]),
        .line_bank      (line_bank[3]),
        .line_row       (line_row[3]),
        .line_col       (line_col[3]),
        .line_credit    (line_credit[3]),
        .line_open      (line_open[3]),
        .line_idle      (line_idle[3]),
        .cmd_row_valid  (cmd3_row_valid),
        .cmd_row_op     (cmd3_row_op),
        .cmd_row_bank   (cmd3_row_bank),
        .cmd_row_addr   (cmd3_row_addr),
        .cmd_col_valid  (cmd3_col_valid),
        .cmd_col_write  (cmd3_col_write),
        .cmd_col_bank   (cmd3_col_bank),
        .cmd_col_addr   (cmd3_col_addr),
        .tag_valid      (tag_valid[3]),
        .tag_write      (tag_write[3]),
        .tag_slot       (tag_slot[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_write  (ring_write[3]),
        .ring_in_ack    (ring_ack[3]),
        .ring_in_addr   (ring_addr[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_write (ring_write[4]),
        .ring_out_ack   (ring_ack[4]),
        .ring_out_addr  (ring_addr[4]),
        .ring_out_data  (ring_data[4])
    );

    hbmc_chan u_chan4 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[4]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk4_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in41),
        .scan_in1       (scan_in42),
        .scan_in2       (scan_in43),
        .scan_in3       (scan_in44),
        .scan_in4       (scan_in45),
        .scan_in5       (scan_in46),
        .scan_out0      (scan_out41),
        .scan_out1      (scan_out42),
        .scan_out2      (scan_out43),
        .scan_out3      (scan_out44),
        .scan_out4      (scan_out45),
        .scan_out5      (scan_out46),
        .line_valid     (line_valid[4]),
        .line_write     (line_write[4]),
        .line_mask      (line_mask[4]),
        .line_slot      (line_slot[4]),
        .line_bank      (line_bank[4]),
        .line_row       (line_row[4]),
        .line_col       (line_col[4]),
        .line_credit    (line_credit[4]),
        .line_open      (line_open[4]),
        .line_idle      (line_idle[4]),
        .cmd_row_valid  (cmd4_row_valid),
        .cmd_row_op     (cmd4_row_op),
        .cmd_row_bank   (cmd4_row_bank),
        .cmd_row_addr   (cmd4_row_addr),
        .cmd_col_valid  (cmd4_col_valid),
        .cmd_col_write  (cmd4_col_write),
        .cmd_col_bank   (cmd4_col_bank),
        .cmd_col_addr   (cmd4_col_addr),
        .tag_valid      (tag_valid[4]),
        .tag_write      (tag_write[4]),
        .tag_slot       (tag_slot[4]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_write  (ring_write[4]),
        .ring_in_ack    (ring_ack[4]),
        .ring_in_addr   (ring_addr[4]),
        .ring_in_data   (ring_data[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_write (ring_write[5]),
        .ring_out_ack   (ring_ack[5]),
        .ring_out_addr  (ring_addr[5]),
        .ring_out_data  (ring_data[5])
    );

    hbmc_chan u_chan5 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[5]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk5_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in47),
        .scan_in1       (scan_in48),
        .scan_in2       (scan_in49),
        .scan_in3       (scan_in50),
        .scan_in4       (scan_in51),
        .scan_in5       (scan_in52),
        .scan_out0      (scan_out47),
        .scan_out1      (scan_out48),
        .scan_out2      (scan_out49),
        .scan_out3      (scan_out50),
        .scan_out4      (scan_out51),
        .scan_out5      (scan_out52),
        .line_valid     (line_valid[5]),
        .line_write     (line_write[5]),
        .line_mask      (line_mask[5]),
        .line_slot      (line_slot[5]),
        .line_bank      (line_bank[5]),
        .line_row       (line_row[5]),
        .line_col       (line_col[5]),
        .line_credit    (line_credit[5]),
        .line_open      (line_open[5]),
        .line_idle      (line_idle[5]),
        .cmd_row_valid  (cmd5_row_valid),
        .cmd_row_op     (cmd5_row_op),
        .cmd_row_bank   (cmd5_row_bank),
        .cmd_row_addr   (cmd5_row_addr),
        .cmd_col_valid  (cmd5_col_valid),
        .cmd_col_write  (cmd5_col_write),
        .cmd_col_bank   (cmd5_col_bank),
        .cmd_col_addr   (cmd5_col_addr),
        .tag_valid      (tag_valid[5]),
        .tag_write      (tag_write[5]),
        .tag_slot       (tag_slot[5]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_write  (ring_write[5]),
        .ring_in_ack    (ring_ack[5]),
        .ring_in_addr   (ring_addr[5]),
        .ring_in_data   (ring_data[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_write (ring_write[6]),
        .ring_out_ack   (ring_ack[6]),
        .ring_out_addr  (ring_addr[6]),
        .ring_out_data  (ring_data[6])
    );

    hbmc_chan u_chan6 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[6]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk6_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in53),
        .scan_in1       (scan_in54),
        .scan_in2       (scan_in55),
        .scan_in3       (scan_in56),
        .scan_in4       (scan_in57),
        .scan_in5       (scan_in58),
        .scan_out0      (scan_out53),
        .scan_out1      (scan_out54),
        .scan_out2      (scan_out55),
        .scan_out3      (scan_out56),
        .scan_out4      (scan_out57),
        .scan_out5      (scan_out58),
        .line_valid     (line_valid[6]),
        .line_write     (line_write[6]),
        .line_mask      (line_mask[6]),
        .line_slot      (line_slot[6]),
        .line_bank      (line_bank[6]),
        .line_row       (line_row[6]),
        .line_col       (line_col[6]),
        .line_credit    (line_credit[6]),
        .line_open      (line_open[6]),
        .line_idle      (line_idle[6]),
        .cmd_row_valid  (cmd6_row_valid),
        .cmd_row_op     (cmd6_row_op),
        .cmd_row_bank   (cmd6_row_bank),
        .cmd_row_addr   (cmd6_row_addr),
        .cmd_col_valid  (cmd6_col_valid),
        .cmd_col_write  (cmd6_col_write),
        .cmd_col_bank   (cmd6_col_bank),
        .cmd_col_addr   (cmd6_col_addr),
        .tag_valid      (tag_valid[6]),
        .tag_write      (tag_write[6]),
        .tag_slot       (tag_slot[6]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_write  (ring_write[6]),
        .ring_in_ack    (ring_ack[6]),
        .ring_in_addr   (ring_addr[6]),
        .ring_in_data   (ring_data[6]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_write (ring_write[7]),
        .ring_out_ack   (ring_ack[7]),
        .ring_out_addr  (ring_addr[7]),
        .ring_out_data  (ring_data[7])
    );

    hbmc_chan u_chan7 (
        .fclk           (fclk_root),
        .pclk           (pclk_root[7]),
        .rclk           (rclk_root),
        .rst_fclk_n     (rst_fclk_n),
        .rst_pclk_n     (rst_pclk7_n),
        .rst_rclk_n     (rst_rclk_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in0       (scan_in59),
        .scan_in1       (scan_in60),
        .scan_in2       (scan_in61),
        .scan_in3       (scan_in62),
        .scan_in4       (scan_in63),
        .scan_in5       (scan_in64),
        .scan_out0      (scan_out59),
        .scan_out1      (scan_out60),
        .scan_out2      (scan_out61),
        .scan_out3      (scan_out62),
        .scan_out4      (scan_out63),
        .scan_out5      (scan_out64),
        .line_valid     (line_valid[7]),
        .line_write     (line_write[7]),
        .line_mask      (line_mask[7]),
        .line_slot      (line_slot[7]),
        .line_bank      (line_bank[7]),
        .line_row       (line_row[7]),
        .line_col       (line_col[7]),
        .line_credit    (line_credit[7]),
        .line_open      (line_open[7]),
        .line_idle      (line_idle[7]),
        .cmd_row_valid  (cmd7_row_valid),
        .cmd_row_op     (cmd7_row_op),
        .cmd_row_bank   (cmd7_row_bank),
        .cmd_row_addr   (cmd7_row_addr),
        .cmd_col_valid  (cmd7_col_valid),
        .cmd_col_write  (cmd7_col_write),
        .cmd_col_bank   (cmd7_col_bank),
        .cmd_col_addr   (cmd7_col_addr),
        .tag_valid      (tag_valid[7]),
        .tag_write      (tag_write[7]),
        .tag_slot       (tag_slot[7]),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_write  (ring_write[7]),
        .ring_in_ack    (ring_ack[7]),
        .ring_in_addr   (ring_addr[7]),
        .ring_in_data   (ring_data[7]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_write (ring_write[8]),
        .ring_out_ack   (ring_ack[8]),
        .ring_out_addr  (ring_addr[8]),
        .ring_out_data  (ring_data[8])
    );

    // Ring output
    assign ring_out_valid = ring_valid[8];
    assign ring_out_write = ring_write[8];
    assign ring_out_ack   = ring_ack[8];
    assign ring_out_addr  = ring_addr[8];
    assign ring_out_data  = ring_data[8];

    // Tie the top's own chains
    assign {scan_out16, scan_out15, scan_out14, scan_out13,
            scan_out12, scan_out11, scan_out10, scan_out9,
            scan_out8, scan_out7, scan_out6, scan_out5,
            scan_out4, scan_out3, scan_out2, scan_out1,
            scan_out0} = '0;

endmodule
