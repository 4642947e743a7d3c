// Komatiite-HBMC top-level testbench
`timescale 1ns/1ps

module hbmc_tb;

  localparam int MAX_REQUESTS = 65536;
  localparam int ERROR_LIMIT = 30;

  // fclk cycles to hold a channel's releases after a stray ECC status, longer than the capture path
  localparam int STRAY_HOLD = 24;

  // release latency of a line alone on its channel: fclk edges after the pclk edge that follows its last
  // completion at the capture, to the edge that raises rel_valid (Interface, Release ports)
  localparam int RELEASE_EDGES_MIN = 7;
  localparam int RELEASE_EDGES_MAX = 8;
  localparam real PCLK_PERIOD = 1.25;

  // input queue write: fclk edges after acceptance for a request granted at once, and after any grant
  // (Specification, Request pipeline)
  localparam int QUEUE_EDGES_AT_ONCE = 5;
  localparam int QUEUE_EDGES_AFTER_GRANT = 3;

  // top registers, hop 0
  localparam logic [11:0] TOP_CTRL = 12'h000;
  localparam logic [11:0] TOP_REGION_BASE = 12'h001;
  localparam logic [11:0] TOP_CHAN_FOLD = 12'h002;
  localparam logic [11:0] TOP_RETRY_LIMIT = 12'h003;
  localparam logic [11:0] TOP_DRAIN_CYCLES = 12'h004;
  localparam logic [11:0] TOP_STATUS = 12'h005;

  // partition registers, hop c+1
  localparam logic [11:0] PART_CTRL = 12'h000;
  localparam logic [11:0] PART_TIMING0 = 12'h001;
  localparam logic [11:0] PART_TIMING1 = 12'h002;
  localparam logic [11:0] PART_TIMING2 = 12'h003;
  localparam logic [11:0] PART_TIMING3 = 12'h004;
  localparam logic [11:0] PART_REFRESH = 12'h005;
  localparam logic [11:0] PART_STATUS = 12'h006;

  // register defaults and implemented bits
  localparam logic [31:0] TOP_DEFAULT [6] = '{32'h0, 32'h0, 32'h0, 32'h2, 32'd64, 32'h0};
  localparam logic [31:0] TOP_MASK [6] = '{32'h1, 32'h3fff_ffff, 32'h1f, 32'h3, 32'hffff, 32'h0};
  localparam logic [31:0] PART_DEFAULT [6] = '{32'h2, 32'h041b_0c0c, 32'h0d03_0210, 32'h0806_0201,
                                                32'h0190_8004, 32'h0040_0061};
  localparam logic [31:0] PART_MASK [6] = '{32'h3, 32'h3f3f_3f3f, 32'h3f3f_3f3f, 32'h3f3f_3f3f,
                                             32'hffff_ff3f, 32'h00ff_0fff};

  // release status
  localparam int STATUS_OK = 0;
  localparam int STATUS_POISONED = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_ABORTED = 3;

  // certainty of a bench-side condition
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int UNSURE = 2;

  // request life
  localparam int REQ_OFFERED = 0;
  localparam int REQ_WAITING = 1;
  localparam int REQ_BUSY = 2;
  localparam int REQ_RELEASED = 3;
  localparam int REQ_LOST = 4;

  localparam int GEN_OFF = 0;
  localparam int GEN_STREAM = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_HOT = 3;

  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_REF = 1;
  localparam int TRIGGER_WR = 2;

  localparam int ERROR_PARITY0 = 0;
  localparam int ERROR_PARITY1 = 1;
  localparam int ERROR_PARITY2 = 2;
  localparam int ERROR_REGION = 3;
  localparam int ERROR_MASK = 4;

  typedef struct {
    int          port;
    logic [57:0] addr;
    logic [31:0] host;
    logic        write;
    logic [1:0]  mask;
    logic [2:0]  parity;
    int          state;
    int          label;
    int          accept_edge;
    real         accept_time;
    int          notice_edge;
    int          queue_edge;
    int          grant_order;
    real         grant_time;
    real         grant_early;
    int          chan;
    int          slot;
    int          grant_state;
    int          error_state;
    int          issues [2];
    int          outstanding [2];
    bit          last_ok [2];
    real         fail_time [2];
    int          fail_plan [2];
    bit          hold_ecc [2];
    int          version [2];
    real         first_column_time [2];
    real         complete_time;
    bit          pclk_hit;
    real         pclk_hit_time;
    int          release_edge;
    int          status;
    real         visible_time;
    bit          behind_same [2];
    real         order_due [2];
    int          predecessor [2];
    int          burst;
    int          replay_reads [2];
  } request_t;

  typedef struct {
    int  slot;
    int  id;
    bit  ok;
    int  due;
    real issued;
  } ecc_entry_t;

  typedef struct {
    logic [57:0] addr;
    logic        write;
    logic [1:0]  mask;
    logic [2:0]  parity_flip;
    int          fail_plan [2];
    bit          hold_ecc [2];
    int          label;
    int          burst;
  } spec_t;

  typedef struct {
    real         start;
    real         done;
    logic [31:0] old_value;
    logic [31:0] new_value;
  } change_t;

  // error report
  int error_count = 0;
  int ring_errors;
  int dram_errors [8];

  function automatic void report_error(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    error_count++;
  endfunction

  function automatic int total_errors();
    return error_count + ring_errors + dram_errors.sum();
  endfunction

  function automatic logic [2:0] request_parity(logic [57:0] addr, logic [31:0] host, logic write,
                                                logic [1:0] mask);
    logic [95:0] vector;
    vector = {3'b000, mask, write, host, addr};
    return {^vector[95:64], ^vector[63:32], ^vector[31:0]};
  endfunction

  // address map
  function automatic logic [4:0] line_bank(logic [57:0] addr);
    return {addr[10], addr[12:11], addr[4:3]};
  endfunction

  function automatic logic [14:0] line_row(logic [57:0] addr);
    return addr[27:13];
  endfunction

  function automatic logic [4:0] line_column(logic [57:0] addr);
    return addr[9:5];
  endfunction

  function automatic logic [2:0] fold_bits(logic [14:0] row, logic [4:0] fold);
    logic [2:0] bits;
    bits = 3'd0;
    for (int g = 0; g < 5; g++) begin
      if (fold[g]) bits ^= row[3 * g +: 3];
    end
    return bits;
  endfunction

  function automatic logic [2:0] line_channel(logic [57:0] addr, logic [4:0] fold);
    return addr[2:0] ^ fold_bits(line_row(addr), fold);
  endfunction

  function automatic logic [57:0] line_address(logic [29:0] region, int chan, logic [4:0] bank,
                                               logic [14:0] row, logic [4:0] column, logic [4:0] fold);
    logic [2:0] low;
    low = 3'(chan) ^ fold_bits(row, fold);
    return {region, row, bank[3:2], bank[4], column, bank[1:0], low};
  endfunction

  // Merge two images of a partition register field by field, taking the smaller or larger value.
  function automatic logic [31:0] merge_register(int register, logic [31:0] a, logic [31:0] b, bit take_larger);
    int positions [$];
    int widths [$];
    logic [31:0] merged;
    case (register)
      0: begin
        positions = '{0, 1};
        widths = '{1, 1};
      end
      4: begin
        positions = '{0, 8, 16};
        widths = '{6, 8, 16};
      end
      5: begin
        positions = '{0, 16};
        widths = '{12, 8};
      end
      default: begin
        positions = '{0, 8, 16, 24};
        widths = '{6, 6, 6, 6};
      end
    endcase
    merged = '0;
    foreach (positions[k]) begin
      logic [31:0] field_a;
      logic [31:0] field_b;
      logic [31:0] ones;
      ones = (32'd1 << widths[k]) - 32'd1;
      field_a = (a >> positions[k]) & ones;
      field_b = (b >> positions[k]) & ones;
      merged |= (((field_a > field_b) == take_larger) ? field_a : field_b) << positions[k];
    end
    return merged;
  endfunction

  // run options
  string test_name = "workload";
  int seed = 1;
  real fclk_period = 0.943;
  real fclk_high = 0.472;
  real fclk_low = 0.471;
  real watchdog_ns = 40000.0;
  bit options_ready = 0;
  bit checks_on = 0;

  // clocks and resets
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic pclk [8];
  logic rst_fclk_n = 1'b0;
  logic rst_rclk_n = 1'b0;
  logic rst_pclk_n [8];
  bit pclk_hold [8];
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_out [65];

  // request and release ports
  logic        req_valid [8];
  logic        req_ready [8];
  logic [57:0] req_addr [8];
  logic [31:0] req_host [8];
  logic        req_write [8];
  logic [1:0]  req_mask [8];
  logic [2:0]  req_parity [8];
  logic        alloc_valid [8];
  logic        alloc_seq [8];
  logic [2:0]  alloc_chan [8];
  logic [5:0]  alloc_slot [8];
  logic        rel_valid [8];
  logic        rel_ready [8];
  logic [5:0]  rel_slot [8];
  logic [2:0]  rel_port [8];
  logic [31:0] rel_host [8];
  logic        rel_write [8];
  logic [1:0]  rel_mask [8];
  logic [1:0]  rel_status [8];

  // command slots, tags and ECC status
  logic [1:0]  row_valid [8];
  logic [3:0]  row_op [8];
  logic [9:0]  row_bank [8];
  logic [29:0] row_addr [8];
  logic [1:0]  col_valid [8];
  logic [1:0]  col_write [8];
  logic [9:0]  col_bank [8];
  logic [9:0]  col_addr [8];
  logic [1:0]  tag_valid [8];
  logic [1:0]  tag_write [8];
  logic [11:0] tag_slot [8];
  logic [1:0]  ecc_valid [8];
  logic [11:0] ecc_slot [8];
  logic [1:0]  ecc_ok [8];

  // register ring
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  hbmc dut (
    .fclk(fclk), .rclk(rclk), .sclk(sclk), .test_mode(test_mode), .scan_en(scan_en),
    .pclk0(pclk[0]), .pclk1(pclk[1]), .pclk2(pclk[2]), .pclk3(pclk[3]),
    .pclk4(pclk[4]), .pclk5(pclk[5]), .pclk6(pclk[6]), .pclk7(pclk[7]),
    .rst_fclk_n(rst_fclk_n), .rst_rclk_n(rst_rclk_n),
    .rst_pclk0_n(rst_pclk_n[0]), .rst_pclk1_n(rst_pclk_n[1]), .rst_pclk2_n(rst_pclk_n[2]), .rst_pclk3_n(rst_pclk_n[3]),
    .rst_pclk4_n(rst_pclk_n[4]), .rst_pclk5_n(rst_pclk_n[5]), .rst_pclk6_n(rst_pclk_n[6]), .rst_pclk7_n(rst_pclk_n[7]),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_addr(req_addr[0]), .req0_host(req_host[0]),
    .req0_write(req_write[0]), .req0_mask(req_mask[0]), .req0_parity(req_parity[0]),
    .req0_alloc_valid(alloc_valid[0]), .req0_alloc_seq(alloc_seq[0]), .req0_alloc_chan(alloc_chan[0]),
    .req0_alloc_slot(alloc_slot[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_addr(req_addr[1]), .req1_host(req_host[1]),
    .req1_write(req_write[1]), .req1_mask(req_mask[1]), .req1_parity(req_parity[1]),
    .req1_alloc_valid(alloc_valid[1]), .req1_alloc_seq(alloc_seq[1]), .req1_alloc_chan(alloc_chan[1]),
    .req1_alloc_slot(alloc_slot[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_addr(req_addr[2]), .req2_host(req_host[2]),
    .req2_write(req_write[2]), .req2_mask(req_mask[2]), .req2_parity(req_parity[2]),
    .req2_alloc_valid(alloc_valid[2]), .req2_alloc_seq(alloc_seq[2]), .req2_alloc_chan(alloc_chan[2]),
    .req2_alloc_slot(alloc_slot[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_addr(req_addr[3]), .req3_host(req_host[3]),
    .req3_write(req_write[3]), .req3_mask(req_mask[3]), .req3_parity(req_parity[3]),
    .req3_alloc_valid(alloc_valid[3]), .req3_alloc_seq(alloc_seq[3]), .req3_alloc_chan(alloc_chan[3]),
    .req3_alloc_slot(alloc_slot[3]),
    .req4_valid(req_valid[4]), .req4_ready(req_ready[4]), .req4_addr(req_addr[4]), .req4_host(req_host[4]),
    .req4_write(req_write[4]), .req4_mask(req_mask[4]), .req4_parity(req_parity[4]),
    .req4_alloc_valid(alloc_valid[4]), .req4_alloc_seq(alloc_seq[4]), .req4_alloc_chan(alloc_chan[4]),
    .req4_alloc_slot(alloc_slot[4]),
    .req5_valid(req_valid[5]), .req5_ready(req_ready[5]), .req5_addr(req_addr[5]), .req5_host(req_host[5]),
    .req5_write(req_write[5]), .req5_mask(req_mask[5]), .req5_parity(req_parity[5]),
    .req5_alloc_valid(alloc_valid[5]), .req5_alloc_seq(alloc_seq[5]), .req5_alloc_chan(alloc_chan[5]),
    .req5_alloc_slot(alloc_slot[5]),
    .req6_valid(req_valid[6]), .req6_ready(req_ready[6]), .req6_addr(req_addr[6]), .req6_host(req_host[6]),
    .req6_write(req_write[6]), .req6_mask(req_mask[6]), .req6_parity(req_parity[6]),
    .req6_alloc_valid(alloc_valid[6]), .req6_alloc_seq(alloc_seq[6]), .req6_alloc_chan(alloc_chan[6]),
    .req6_alloc_slot(alloc_slot[6]),
    .req7_valid(req_valid[7]), .req7_ready(req_ready[7]), .req7_addr(req_addr[7]), .req7_host(req_host[7]),
    .req7_write(req_write[7]), .req7_mask(req_mask[7]), .req7_parity(req_parity[7]),
    .req7_alloc_valid(alloc_valid[7]), .req7_alloc_seq(alloc_seq[7]), .req7_alloc_chan(alloc_chan[7]),
    .req7_alloc_slot(alloc_slot[7]),
    .rel0_valid(rel_valid[0]), .rel0_ready(rel_ready[0]), .rel0_slot(rel_slot[0]), .rel0_port(rel_port[0]),
    .rel0_host(rel_host[0]), .rel0_write(rel_write[0]), .rel0_mask(rel_mask[0]), .rel0_status(rel_status[0]),
    .cmd0_row_valid(row_valid[0]), .cmd0_row_op(row_op[0]), .cmd0_row_bank(row_bank[0]), .cmd0_row_addr(row_addr[0]),
    .cmd0_col_valid(col_valid[0]), .cmd0_col_write(col_write[0]), .cmd0_col_bank(col_bank[0]),
    .cmd0_col_addr(col_addr[0]),
    .tag0_valid(tag_valid[0]), .tag0_write(tag_write[0]), .tag0_slot(tag_slot[0]),
    .ecc0_valid(ecc_valid[0]), .ecc0_slot(ecc_slot[0]), .ecc0_ok(ecc_ok[0]),
    .rel1_valid(rel_valid[1]), .rel1_ready(rel_ready[1]), .rel1_slot(rel_slot[1]), .rel1_port(rel_port[1]),
    .rel1_host(rel_host[1]), .rel1_write(rel_write[1]), .rel1_mask(rel_mask[1]), .rel1_status(rel_status[1]),
    .cmd1_row_valid(row_valid[1]), .cmd1_row_op(row_op[1]), .cmd1_row_bank(row_bank[1]), .cmd1_row_addr(row_addr[1]),
    .cmd1_col_valid(col_valid[1]), .cmd1_col_write(col_write[1]), .cmd1_col_bank(col_bank[1]),
    .cmd1_col_addr(col_addr[1]),
    .tag1_valid(tag_valid[1]), .tag1_write(tag_write[1]), .tag1_slot(tag_slot[1]),
    .ecc1_valid(ecc_valid[1]), .ecc1_slot(ecc_slot[1]), .ecc1_ok(ecc_ok[1]),
    .rel2_valid(rel_valid[2]), .rel2_ready(rel_ready[2]), .rel2_slot(rel_slot[2]), .rel2_port(rel_port[2]),
    .rel2_host(rel_host[2]), .rel2_write(rel_write[2]), .rel2_mask(rel_mask[2]), .rel2_status(rel_status[2]),
    .cmd2_row_valid(row_valid[2]), .cmd2_row_op(row_op[2]), .cmd2_row_bank(row_bank[2]), .cmd2_row_addr(row_addr[2]),
    .cmd2_col_valid(col_valid[2]), .cmd2_col_write(col_write[2]), .cmd2_col_bank(col_bank[2]),
    .cmd2_col_addr(col_addr[2]),
    .tag2_valid(tag_valid[2]), .tag2_write(tag_write[2]), .tag2_slot(tag_slot[2]),
    .ecc2_valid(ecc_valid[2]), .ecc2_slot(ecc_slot[2]), .ecc2_ok(ecc_ok[2]),
    .rel3_valid(rel_valid[3]), .rel3_ready(rel_ready[3]), .rel3_slot(rel_slot[3]), .rel3_port(rel_port[3]),
    .rel3_host(rel_host[3]), .rel3_write(rel_write[3]), .rel3_mask(rel_mask[3]), .rel3_status(rel_status[3]),
    .cmd3_row_valid(row_valid[3]), .cmd3_row_op(row_op[3]), .cmd3_row_bank(row_bank[3]), .cmd3_row_addr(row_addr[3]),
    .cmd3_col_valid(col_valid[3]), .cmd3_col_write(col_write[3]), .cmd3_col_bank(col_bank[3]),
    .cmd3_col_addr(col_addr[3]),
    .tag3_valid(tag_valid[3]), .tag3_write(tag_write[3]), .tag3_slot(tag_slot[3]),
    .ecc3_valid(ecc_valid[3]), .ecc3_slot(ecc_slot[3]), .ecc3_ok(ecc_ok[3]),
    .rel4_valid(rel_valid[4]), .rel4_ready(rel_ready[4]), .rel4_slot(rel_slot[4]), .rel4_port(rel_port[4]),
    .rel4_host(rel_host[4]), .rel4_write(rel_write[4]), .rel4_mask(rel_mask[4]), .rel4_status(rel_status[4]),
    .cmd4_row_valid(row_valid[4]), .cmd4_row_op(row_op[4]), .cmd4_row_bank(row_bank[4]), .cmd4_row_addr(row_addr[4]),
    .cmd4_col_valid(col_valid[4]), .cmd4_col_write(col_write[4]), .cmd4_col_bank(col_bank[4]),
    .cmd4_col_addr(col_addr[4]),
    .tag4_valid(tag_valid[4]), .tag4_write(tag_write[4]), .tag4_slot(tag_slot[4]),
    .ecc4_valid(ecc_valid[4]), .ecc4_slot(ecc_slot[4]), .ecc4_ok(ecc_ok[4]),
    .rel5_valid(rel_valid[5]), .rel5_ready(rel_ready[5]), .rel5_slot(rel_slot[5]), .rel5_port(rel_port[5]),
    .rel5_host(rel_host[5]), .rel5_write(rel_write[5]), .rel5_mask(rel_mask[5]), .rel5_status(rel_status[5]),
    .cmd5_row_valid(row_valid[5]), .cmd5_row_op(row_op[5]), .cmd5_row_bank(row_bank[5]), .cmd5_row_addr(row_addr[5]),
    .cmd5_col_valid(col_valid[5]), .cmd5_col_write(col_write[5]), .cmd5_col_bank(col_bank[5]),
    .cmd5_col_addr(col_addr[5]),
    .tag5_valid(tag_valid[5]), .tag5_write(tag_write[5]), .tag5_slot(tag_slot[5]),
    .ecc5_valid(ecc_valid[5]), .ecc5_slot(ecc_slot[5]), .ecc5_ok(ecc_ok[5]),
    .rel6_valid(rel_valid[6]), .rel6_ready(rel_ready[6]), .rel6_slot(rel_slot[6]), .rel6_port(rel_port[6]),
    .rel6_host(rel_host[6]), .rel6_write(rel_write[6]), .rel6_mask(rel_mask[6]), .rel6_status(rel_status[6]),
    .cmd6_row_valid(row_valid[6]), .cmd6_row_op(row_op[6]), .cmd6_row_bank(row_bank[6]), .cmd6_row_addr(row_addr[6]),
    .cmd6_col_valid(col_valid[6]), .cmd6_col_write(col_write[6]), .cmd6_col_bank(col_bank[6]),
    .cmd6_col_addr(col_addr[6]),
    .tag6_valid(tag_valid[6]), .tag6_write(tag_write[6]), .tag6_slot(tag_slot[6]),
    .ecc6_valid(ecc_valid[6]), .ecc6_slot(ecc_slot[6]), .ecc6_ok(ecc_ok[6]),
    .rel7_valid(rel_valid[7]), .rel7_ready(rel_ready[7]), .rel7_slot(rel_slot[7]), .rel7_port(rel_port[7]),
    .rel7_host(rel_host[7]), .rel7_write(rel_write[7]), .rel7_mask(rel_mask[7]), .rel7_status(rel_status[7]),
    .cmd7_row_valid(row_valid[7]), .cmd7_row_op(row_op[7]), .cmd7_row_bank(row_bank[7]), .cmd7_row_addr(row_addr[7]),
    .cmd7_col_valid(col_valid[7]), .cmd7_col_write(col_write[7]), .cmd7_col_bank(col_bank[7]),
    .cmd7_col_addr(col_addr[7]),
    .tag7_valid(tag_valid[7]), .tag7_write(tag_write[7]), .tag7_slot(tag_slot[7]),
    .ecc7_valid(ecc_valid[7]), .ecc7_slot(ecc_slot[7]), .ecc7_ok(ecc_ok[7]),
    .ring_in_valid(ring_in_valid), .ring_in_write(ring_in_write), .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .scan_in0(1'b0), .scan_in1(1'b0), .scan_in2(1'b0), .scan_in3(1'b0), .scan_in4(1'b0), .scan_in5(1'b0),
    .scan_in6(1'b0), .scan_in7(1'b0), .scan_in8(1'b0), .scan_in9(1'b0), .scan_in10(1'b0), .scan_in11(1'b0),
    .scan_in12(1'b0), .scan_in13(1'b0), .scan_in14(1'b0), .scan_in15(1'b0), .scan_in16(1'b0), .scan_in17(1'b0),
    .scan_in18(1'b0), .scan_in19(1'b0), .scan_in20(1'b0), .scan_in21(1'b0), .scan_in22(1'b0), .scan_in23(1'b0),
    .scan_in24(1'b0), .scan_in25(1'b0), .scan_in26(1'b0), .scan_in27(1'b0), .scan_in28(1'b0), .scan_in29(1'b0),
    .scan_in30(1'b0), .scan_in31(1'b0), .scan_in32(1'b0), .scan_in33(1'b0), .scan_in34(1'b0), .scan_in35(1'b0),
    .scan_in36(1'b0), .scan_in37(1'b0), .scan_in38(1'b0), .scan_in39(1'b0), .scan_in40(1'b0), .scan_in41(1'b0),
    .scan_in42(1'b0), .scan_in43(1'b0), .scan_in44(1'b0), .scan_in45(1'b0), .scan_in46(1'b0), .scan_in47(1'b0),
    .scan_in48(1'b0), .scan_in49(1'b0), .scan_in50(1'b0), .scan_in51(1'b0), .scan_in52(1'b0), .scan_in53(1'b0),
    .scan_in54(1'b0), .scan_in55(1'b0), .scan_in56(1'b0), .scan_in57(1'b0), .scan_in58(1'b0), .scan_in59(1'b0),
    .scan_in60(1'b0), .scan_in61(1'b0), .scan_in62(1'b0), .scan_in63(1'b0), .scan_in64(1'b0),
    .scan_out0(scan_out[0]), .scan_out1(scan_out[1]), .scan_out2(scan_out[2]), .scan_out3(scan_out[3]),
    .scan_out4(scan_out[4]), .scan_out5(scan_out[5]), .scan_out6(scan_out[6]), .scan_out7(scan_out[7]),
    .scan_out8(scan_out[8]), .scan_out9(scan_out[9]), .scan_out10(scan_out[10]), .scan_out11(scan_out[11]),
    .scan_out12(scan_out[12]), .scan_out13(scan_out[13]), .scan_out14(scan_out[14]), .scan_out15(scan_out[15]),
    .scan_out16(scan_out[16]), .scan_out17(scan_out[17]), .scan_out18(scan_out[18]), .scan_out19(scan_out[19]),
    .scan_out20(scan_out[20]), .scan_out21(scan_out[21]), .scan_out22(scan_out[22]), .scan_out23(scan_out[23]),
    .scan_out24(scan_out[24]), .scan_out25(scan_out[25]), .scan_out26(scan_out[26]), .scan_out27(scan_out[27]),
    .scan_out28(scan_out[28]), .scan_out29(scan_out[29]), .scan_out30(scan_out[30]), .scan_out31(scan_out[31]),
    .scan_out32(scan_out[32]), .scan_out33(scan_out[33]), .scan_out34(scan_out[34]), .scan_out35(scan_out[35]),
    .scan_out36(scan_out[36]), .scan_out37(scan_out[37]), .scan_out38(scan_out[38]), .scan_out39(scan_out[39]),
    .scan_out40(scan_out[40]), .scan_out41(scan_out[41]), .scan_out42(scan_out[42]), .scan_out43(scan_out[43]),
    .scan_out44(scan_out[44]), .scan_out45(scan_out[45]), .scan_out46(scan_out[46]), .scan_out47(scan_out[47]),
    .scan_out48(scan_out[48]), .scan_out49(scan_out[49]), .scan_out50(scan_out[50]), .scan_out51(scan_out[51]),
    .scan_out52(scan_out[52]), .scan_out53(scan_out[53]), .scan_out54(scan_out[54]), .scan_out55(scan_out[55]),
    .scan_out56(scan_out[56]), .scan_out57(scan_out[57]), .scan_out58(scan_out[58]), .scan_out59(scan_out[59]),
    .scan_out60(scan_out[60]), .scan_out61(scan_out[61]), .scan_out62(scan_out[62]), .scan_out63(scan_out[63]),
    .scan_out64(scan_out[64])
  );

  hbmc_tb_ring u_ring (
    .rclk(rclk), .rst_n(rst_rclk_n), .active(checks_on),
    .in_valid(ring_in_valid), .in_write(ring_in_write), .in_ack(ring_in_ack), .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid), .out_write(ring_out_write), .out_ack(ring_out_ack), .out_addr(ring_out_addr),
    .out_data(ring_out_data), .errors(ring_errors)
  );

  // partition probes: the input queue write on fclk, the command queue writes and their flush on pclk
  logic        line_queued [8];
  logic [5:0]  line_queued_slot [8];
  logic        line_queued_write [8];
  logic [1:0]  line_queued_mask [8];
  logic [4:0]  line_queued_bank [8];
  logic [14:0] line_queued_row [8];
  logic [4:0]  line_queued_column [8];
  logic [1:0]  half_queued [8];
  logic [5:0]  half_queued_slot [8];
  logic        queues_flushed [8];

  // The latency bench (tb/unit/hbmc_latency_tb.sv) drives the probes from a level above and sets this bit. The
  // sign-off bench works through the ports alone, so there the input queue and pick latencies are not measured.
  bit probes_connected = 0;

  // request table
  request_t requests [MAX_REQUESTS];
  int request_count = 0;
  int label_id [int];
  int live_count = 0;

  // ports
  bit offer_valid [8];
  int offer_id [8];
  bit offer_on_port [8];
  int pending [8][$];
  spec_t directed [8][$];
  bit gate_on_notice [8];
  int last_notice_edge [8];

  // traffic generators
  int gen_mode [8];
  int idle_pct [8];
  logic [7:0] gen_channels [8];
  logic [27:0] stream_line [8];
  int stream_count [8];
  int stream_chunk = 64;
  int gen_write_pct = 40;
  logic [1:0] gen_mask = 2'b00;
  int gen_error_pct = 0;
  int gen_error_kind = 0;
  logic [4:0] hot_banks [$];
  logic [14:0] hot_rows [$];
  int hot_columns = 8;

  // channels
  int slot_owner [8][64];
  int stale_owner [8][64];
  int busy_count [8];
  int busy_trace [8][64];
  int rel_ready_pct [8];
  bit rel_ready_drive [8];
  bit rel_stalled [8];
  logic [47:0] rel_stalled_fields [8];
  real rel_offer_time [8];
  bit rel_taken [8];
  real last_release_time [8];
  int rel_run [8];
  int rel_run_peak [8];
  bit latency_check_on = 0;
  int latency_checked = 0;
  int latency_edges_seen [int];
  int grant_edges [8][$];
  int grant_ports [8][$];
  real write_grant_time [8][$];
  real write_grant_early [8][$];
  int write_grant_kind [8][$];
  int notices_per_channel [8];

  // replays seen at the DRAM command ports, and those whose line was then released with its status
  int replay_reads [8];
  int replays_checked [8];
  bit replays_required = 0;

  // open state of each channel and its parts
  int chan_state [8];
  int top_enable_state = NO;
  bit top_enable_target = 0;
  int part_enable_state [8];
  int pclk_reset_state [8];
  int drain_state [8];
  real pclk_reset_time [8];
  real pclk_reset_end [8];

  // register model
  logic [31:0] top_reg [6];
  logic [31:0] part_reg [8][6];
  logic [31:0] part_lo [8][6];
  logic [31:0] part_hi [8][6];
  int timing_pending [8];
  int timing_settle_at [8][$];
  change_t fold_changes [$];
  change_t region_changes [$];
  int retry_limit = 2;

  // state changes that land a few cycles after a ring write or a reset
  int top_enable_at = -1;
  bit top_enable_next = 0;
  int part_enable_at [8];
  bit part_enable_next [8];
  int pclk_reset_at [8];

  // data path model
  ecc_entry_t ecc_queue [8][2][$];
  int ecc_latency_min = 4;
  int ecc_latency_max = 24;
  int ecc_fail_pct = 0;
  int spurious_pct = 0;
  int stray_free_channel = -1;
  int rel_hold_until [8];
  bit ecc_hold_channel [8];
  bit ecc_drive_valid [8][2];
  int ecc_drive_id [8][2];
  bit ecc_drive_ok [8][2];

  // memory versions, keyed by channel, pseudo-channel, bank, row and column
  int last_write_gid [int];
  int max_column_gid [int];

  // DRAM models
  logic [63:0] dram_open [8];
  logic [959:0] dram_row [8];
  int dram_refreshes [8];

  // refresh turn: refreshes of each bank since the turn began, and the peaks while a channel is watched
  bit turn_watch [8];
  int turn_served [8][2][32];
  int turn_refreshes [8][2];
  int turn_due_peak [8][2];
  int turn_skip_peak [8][2];
  int turn_far [8][2];
  int turn_last_ref [8][2][32];
  int turn_gap_peak [8][2];

  // time and counters
  int fclk_edge = 0;
  real fclk_time = 0.0;
  int pclk_edge [8];
  int prea_edge [8];
  int reset_trigger [8];
  bit trigger_hit [8];
  bit measure_on = 0;
  int measure_columns [8];
  int measure_cycles [8];
  int status_count [4];
  int accepted = 0;
  int notices = 0;
  int replays = 0;
  int spurious_sent = 0;
  int fclk_resets = 0;
  int run_start_edge = 0;

  // pick model: lines of each channel in grant order and the halves of each command queue
  localparam int QUEUE_ENTRIES = 24;
  bit pick_model_on [8];
  int pick_lines [8][$];
  int pick_pointer [8];
  real pick_last_taken [8];
  bit pick_queue_full [8];
  real pick_last_visible [8];
  int pick_queue [8][2][$];
  real pick_head_since [8][2];
  real pick_hold_end [8][2];
  int pick_checked [8];
  int pick_first_checked [8];
  int pick_suspended [8];
  real pick_fastest = 1.0e9;
  bit pick_used = 0;
  int pick_order_late = 0;
  logic [1:0] prev_row_valid [8];
  logic [3:0] prev_row_op [8];
  logic [9:0] prev_row_bank [8];
  logic [1:0] prev_col_valid [8];
  logic [1:0] prev_col_write [8];
  logic [9:0] prev_col_bank [8];

  // same-address order: halves of each address and pseudo-channel not yet issued, in grant order
  int address_lines [int][$];
  int order_pairs [2][2];
  int order_unsure = 0;
  int order_chain_peak = 0;

  // same-address bursts
  typedef struct {
    int          chan;
    int          pc;
    logic [57:0] addr;
    int          lines;
    int          queued_peak;
    int          fill_peak;
    int          rank_peak;
    int          deep_entries;
    int          chain_peak;
    int          ordered;
    int          measured;
    int          pairs [4];
  } burst_t;
  burst_t bursts [$];
  bit burst_watch = 0;

  // round-robin order under saturation
  bit rotation_on = 0;
  int rotation_window [8][$];
  int rotation_checked = 0;

  // contention measurements
  bit contention_on = 0;
  int worst_wait = 0;
  int worst_latency = 0;
  int contended = 0;
  int latency_count [8];

  // input queue writes, in fclk edges after acceptance and after the grant
  int queue_after_accept [int];
  int queue_after_grant [int];
  int queue_at_once [int];
  int queue_worst_accept = 0;
  int queue_worst_grant = 0;
  int queue_lines = 0;
  int queue_replays = 0;
  int queue_strays = 0;

  // command queue model: each half from its observed write to its column command
  typedef struct {
    int slot;
    int id;
    int written;
    bit first;
    bit timed;
    int doubt_edge;
    int doubts;
  } queued_half_t;
  queued_half_t command_entries [8][2][$];
  int bank_row_edge [8][2][32];
  int refresh_edge [8][2][32];
  int every_bank_edge [8][2];
  int hold_until [8][2];
  int last_column_edge [8][2];
  logic [2:0] last_column_group [8][2];
  bit last_column_write [8][2];

  // pick figures
  int pick_latency_count [int];
  int pick_latency_worst = 0;
  int pick_latency_held = 0;
  int group_spacing [5];
  int pairs_ready = 0;
  int pairs_followed = 0;
  int pairs_held = 0;
  int pairs_flushed = 0;
  int pick_latency_passed = 0;
  bit back_to_back_required = 0;

  // clocks
  initial begin
    wait (options_ready);
    forever begin
      #(fclk_low) fclk = 1'b1;
      #(fclk_high) fclk = 1'b0;
    end
  end

  // a channel's pclk stops low while its hold is set (credit audit)
  for (genvar c = 0; c < 8; c++) begin : pclk_source
    initial begin
      pclk[c] = 1'b0;
      #(0.05 + 0.151 * c);
      forever begin
        pclk[c] = 1'b1;
        #0.625;
        pclk[c] = 1'b0;
        #0.625;
        if (pclk_hold[c]) wait (!pclk_hold[c]);
      end
    end
  end

  initial begin
    #1.3;
    forever begin
      rclk = 1'b1;
      #2.5;
      rclk = 1'b0;
      #2.5;
    end
  end

  // initial state
  initial begin
    for (int i = 0; i < 8; i++) begin
      req_valid[i] = 1'b0;
      req_addr[i] = '0;
      req_host[i] = '0;
      req_write[i] = 1'b0;
      req_mask[i] = 2'b00;
      req_parity[i] = 3'b000;
      rel_ready[i] = 1'b0;
      ecc_valid[i] = 2'b00;
      ecc_slot[i] = '0;
      ecc_ok[i] = 2'b00;
      rst_pclk_n[i] = 1'b0;
      offer_valid[i] = 0;
      offer_id[i] = -1;
      offer_on_port[i] = 0;
      gate_on_notice[i] = 0;
      last_notice_edge[i] = -10;
      gen_mode[i] = GEN_OFF;
      idle_pct[i] = 0;
      gen_channels[i] = 8'hff;
      stream_line[i] = '0;
      stream_count[i] = 0;
      busy_count[i] = 0;
      rel_ready_pct[i] = 100;
      rel_ready_drive[i] = 0;
      rel_stalled[i] = 0;
      rel_stalled_fields[i] = '0;
      rel_offer_time[i] = 0.0;
      rel_taken[i] = 1;
      last_release_time[i] = -1.0e9;
      rel_run[i] = 0;
      rel_run_peak[i] = 0;
      rel_hold_until[i] = 0;
      notices_per_channel[i] = 0;
      chan_state[i] = NO;
      part_enable_state[i] = NO;
      pclk_reset_state[i] = NO;
      drain_state[i] = NO;
      pclk_reset_time[i] = -1.0e9;
      pclk_reset_end[i] = -1.0e9;
      timing_pending[i] = 0;
      part_enable_at[i] = -1;
      part_enable_next[i] = 0;
      pclk_reset_at[i] = -1;
      ecc_hold_channel[i] = 0;
      pclk_edge[i] = 0;
      prea_edge[i] = -1;
      pick_model_on[i] = 0;
      replay_reads[i] = 0;
      replays_checked[i] = 0;
      pick_pointer[i] = 0;
      pick_last_taken[i] = -1.0e9;
      pick_checked[i] = 0;
      pick_first_checked[i] = -1;
      pick_suspended[i] = 0;
      prev_row_valid[i] = 2'b00;
      prev_row_op[i] = '0;
      prev_row_bank[i] = '0;
      prev_col_valid[i] = 2'b00;
      prev_col_write[i] = 2'b00;
      prev_col_bank[i] = '0;
      reset_trigger[i] = TRIGGER_NONE;
      trigger_hit[i] = 0;
      measure_columns[i] = 0;
      measure_cycles[i] = 0;
      dram_refreshes[i] = 0;
      turn_watch[i] = 0;
      for (int s = 0; s < 64; s++) begin
        slot_owner[i][s] = -1;
        stale_owner[i][s] = -1;
        busy_trace[i][s] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        ecc_drive_valid[i][p] = 0;
        ecc_drive_id[i][p] = -1;
        ecc_drive_ok[i][p] = 0;
      end
      for (int r = 0; r < 6; r++) begin
        part_reg[i][r] = PART_DEFAULT[r];
        part_lo[i][r] = PART_DEFAULT[r];
        part_hi[i][r] = PART_DEFAULT[r];
      end
    end
    for (int r = 0; r < 6; r++) top_reg[r] = TOP_DEFAULT[r];
    for (int k = 0; k < 4; k++) status_count[k] = 0;
    for (int k = 0; k < 8; k++) latency_count[k] = 0;
  end

  function automatic string channel_counts(int counts [8]);
    string text;
    text = "";
    foreach (counts[c]) text = {text, $sformatf(" %0d", counts[c])};
    return text;
  endfunction

  function automatic string edge_counts(int counts [int]);
    string text;
    text = "";
    foreach (counts[edges]) text = {text, text == "" ? " " : ", ", $sformatf("%0d at %0d", counts[edges], edges)};
    return text == "" ? " none" : text;
  endfunction

  function automatic string queue_counts(int first, int last);
    int counts [int];
    for (int id = first; id < last; id++) begin
      int edges;
      if (requests[id].queue_edge < 0) continue;
      edges = requests[id].queue_edge - requests[id].accept_edge;
      if (counts.exists(edges)) counts[edges]++;
      else counts[edges] = 1;
    end
    return edge_counts(counts);
  endfunction

  function automatic string request_name(int id);
    return $sformatf("request %0d (port %0d, %s, addr %h, mask %0d, channel %0d, slot %0d)", id,
                     requests[id].port, requests[id].write ? "write" : "read", requests[id].addr,
                     requests[id].mask, requests[id].chan, requests[id].slot);
  endfunction

  // channel open state from its parts
  function automatic void update_channel_state(int c);
    bit closed;
    bit open;
    closed = top_enable_state == NO || part_enable_state[c] == NO || pclk_reset_state[c] == YES
             || drain_state[c] == YES;
    open = top_enable_state == YES && part_enable_state[c] == YES && pclk_reset_state[c] == NO && drain_state[c] == NO;
    chan_state[c] = closed ? NO : (open ? YES : UNSURE);
  endfunction

  function automatic void update_all_channel_states();
    for (int c = 0; c < 8; c++) update_channel_state(c);
  endfunction

  // Collect every value a top register may have had between two times.
  function automatic void possible_values(ref change_t changes [$], input logic [31:0] initial_value, input real t0,
                                          input real t1, ref logic [31:0] values [$]);
    logic [31:0] base;
    values.delete();
    base = initial_value;
    foreach (changes[k]) begin
      if (changes[k].done <= t0) base = changes[k].new_value;
    end
    values.push_back(base);
    foreach (changes[k]) begin
      if (changes[k].start <= t1 && changes[k].done >= t0) begin
        values.push_back(changes[k].old_value);
        values.push_back(changes[k].new_value);
      end
    end
  endfunction

  function automatic logic [7:0] allowed_channels(int id, real until_time);
    logic [31:0] folds [$];
    logic [7:0] allowed;
    possible_values(fold_changes, 32'd0, requests[id].accept_time, until_time, folds);
    allowed = 8'd0;
    foreach (folds[k]) allowed[line_channel(requests[id].addr, folds[k][4:0])] = 1'b1;
    return allowed;
  endfunction

  function automatic int error_expectation(int id);
    logic [31:0] bases [$];
    int hits;
    request_t r;
    r = requests[id];
    if (r.parity != request_parity(r.addr, r.host, r.write, r.mask) || r.mask == 2'b00) return YES;
    possible_values(region_changes, 32'd0, r.accept_time, fclk_time, bases);
    hits = 0;
    foreach (bases[k]) if (r.addr[57:28] == bases[k][29:0]) hits++;
    if (hits == bases.size()) return NO;
    if (hits == 0) return YES;
    return UNSURE;
  endfunction

  // Tell whether a write sent to the partition was granted after the read and before its failed status arrived.
  // A grant is known only to within its notice's possible wait, so a write whose grant may fall on
  // either side of the read's counts as possible, never as certain.
  function automatic int write_seen(int id, real fail_time);
    int c;
    bit certain;
    bit any;
    c = requests[id].chan;
    certain = 0;
    any = 0;
    for (int k = write_grant_time[c].size() - 1; k >= 0; k--) begin
      if (write_grant_time[c][k] <= requests[id].grant_early) break;
      if (write_grant_kind[c][k] == NO) continue;
      if (write_grant_early[c][k] > requests[id].grant_time && write_grant_time[c][k] < fail_time - fclk_period
          && write_grant_kind[c][k] == YES) begin
        certain = 1;
      end
      if (write_grant_early[c][k] < fail_time + 16.0 * fclk_period) any = 1;
    end
    return certain ? YES : (any ? UNSURE : NO);
  endfunction

  // Tell whether a read half has its final outcome: passed, or failed with no replay allowed.
  function automatic bit half_final(int id, int p);
    request_t r;
    r = requests[id];
    if (!r.mask[p]) return 1;
    if (r.issues[p] == 0) return 0;
    if (r.write) return 1;
    if (r.outstanding[p] != 0) return 0;
    if (r.last_ok[p]) return 1;
    return r.issues[p] - 1 >= retry_limit || write_seen(id, r.fail_time[p]) == YES;
  endfunction

  function automatic void update_complete(int id);
    if (requests[id].complete_time >= 0.0) return;
    if (half_final(id, 0) && half_final(id, 1)) requests[id].complete_time = $realtime;
  endfunction

  // Outcome of a line that reached its partition, or -1 while it cannot be released.
  function automatic int normal_status(int id, output string reason);
    request_t r;
    bit poisoned;
    r = requests[id];
    reason = "";
    poisoned = 0;
    for (int p = 0; p < 2; p++) begin
      if (!r.mask[p]) continue;
      if (r.issues[p] == 0) begin
        reason = $sformatf("half %0d never issued", p);
        return -1;
      end
      if (r.write) continue;
      if (r.outstanding[p] != 0) begin
        reason = $sformatf("half %0d still has its ECC status outstanding", p);
        return -1;
      end
      if (!r.last_ok[p]) begin
        if (r.issues[p] - 1 >= retry_limit || write_seen(id, r.fail_time[p]) != NO) begin
          poisoned = 1;
        end else begin
          reason = $sformatf("half %0d failed after %0d reads and should be replayed", p, r.issues[p]);
          return -1;
        end
      end
    end
    return poisoned ? STATUS_POISONED : STATUS_OK;
  endfunction

  function automatic logic [3:0] allowed_status(int id, output string reason);
    request_t r;
    logic [3:0] allowed;
    bit reached;
    int normal;
    real margin;
    r = requests[id];
    margin = 10.0 * fclk_period;
    allowed = 4'b0000;
    reason = "";
    reached = r.issues[0] != 0 || r.issues[1] != 0;
    if (r.error_state == YES) begin
      allowed[STATUS_ERROR] = 1'b1;
      if (r.grant_state != YES) allowed[STATUS_ABORTED] = 1'b1;
      return allowed;
    end
    if (r.error_state == UNSURE && !reached) allowed[STATUS_ERROR] = 1'b1;
    if (r.grant_state != YES && !reached) allowed[STATUS_ABORTED] = 1'b1;
    if (r.grant_state == NO) return allowed;
    normal = normal_status(id, reason);
    if (r.pclk_hit) begin
      if (r.complete_time < 0.0 || r.complete_time > r.pclk_hit_time - margin) allowed[STATUS_ABORTED] = 1'b1;
      if (normal >= 0 && r.complete_time >= 0.0 && r.complete_time < r.pclk_hit_time + margin) allowed[normal] = 1'b1;
    end else if (normal >= 0) begin
      allowed[normal] = 1'b1;
    end
    return allowed;
  endfunction

  // request generation
  function automatic spec_t plain_spec(logic [57:0] addr, logic write, logic [1:0] mask);
    spec_t spec;
    spec.addr = addr;
    spec.write = write;
    spec.mask = mask;
    spec.parity_flip = 3'b000;
    spec.fail_plan[0] = 0;
    spec.fail_plan[1] = 0;
    spec.hold_ecc[0] = 0;
    spec.hold_ecc[1] = 0;
    spec.label = 0;
    spec.burst = -1;
    return spec;
  endfunction

  function automatic int pick_channel(logic [7:0] channels);
    int choice;
    do choice = $urandom_range(7); while (!channels[choice]);
    return choice;
  endfunction

  function automatic logic [1:0] pick_mask();
    if (gen_mask != 2'b00) return gen_mask;
    return 2'($urandom_range(3, 1));
  endfunction

  function automatic spec_t generate_request(int port);
    spec_t spec;
    logic [29:0] region;
    logic [4:0] fold;
    int chan;
    region = top_reg[1][29:0];
    fold = top_reg[2][4:0];
    case (gen_mode[port])
      GEN_STREAM: begin
        logic write;
        write = ((stream_count[port] / stream_chunk) + port) % 4 == 3;
        spec = plain_spec({region, stream_line[port]}, write, 2'b11);
        stream_line[port]++;
        stream_count[port]++;
      end
      GEN_HOT: begin
        chan = pick_channel(gen_channels[port]);
        spec = plain_spec(line_address(region, chan, hot_banks[$urandom_range(hot_banks.size() - 1)],
                                       hot_rows[$urandom_range(hot_rows.size() - 1)],
                                       5'($urandom_range(hot_columns - 1)), fold),
                          $urandom_range(99) < gen_write_pct, pick_mask());
      end
      default: begin
        chan = pick_channel(gen_channels[port]);
        spec = plain_spec(line_address(region, chan, 5'($urandom), 15'($urandom), 5'($urandom), fold),
                          $urandom_range(99) < gen_write_pct, pick_mask());
      end
    endcase

    // request errors, one kind after another
    if (gen_error_pct > 0 && $urandom_range(99) < gen_error_pct) begin
      case (gen_error_kind)
        ERROR_PARITY0: spec.parity_flip = 3'b001;
        ERROR_PARITY1: spec.parity_flip = 3'b010;
        ERROR_PARITY2: spec.parity_flip = 3'b100;
        ERROR_REGION: spec.addr[57:28] = region ^ 30'($urandom_range(32'h3fff_ffff, 1));
        default: spec.mask = 2'b00;
      endcase
      gen_error_kind = (gen_error_kind + 1) % 5;
    end
    return spec;
  endfunction

  function automatic void offer(int port, spec_t spec);
    int id;
    if (request_count >= MAX_REQUESTS) begin
      report_error("request table full");
      return;
    end
    id = request_count++;
    requests[id].port = port;
    requests[id].addr = spec.addr;
    requests[id].host = $urandom;
    requests[id].write = spec.write;
    requests[id].mask = spec.mask;
    requests[id].parity = request_parity(spec.addr, requests[id].host, spec.write, spec.mask) ^ spec.parity_flip;
    requests[id].state = REQ_OFFERED;
    requests[id].label = spec.label;
    requests[id].accept_edge = -1;
    requests[id].accept_time = -1.0;
    requests[id].notice_edge = -1;
    requests[id].queue_edge = -1;
    requests[id].grant_time = -1.0;
    requests[id].grant_early = -1.0;
    requests[id].chan = -1;
    requests[id].slot = -1;
    requests[id].grant_state = UNSURE;
    requests[id].error_state = UNSURE;
    for (int p = 0; p < 2; p++) begin
      requests[id].issues[p] = 0;
      requests[id].outstanding[p] = 0;
      requests[id].last_ok[p] = 0;
      requests[id].fail_time[p] = -1.0;
      requests[id].fail_plan[p] = spec.fail_plan[p];
      requests[id].hold_ecc[p] = spec.hold_ecc[p];
      requests[id].version[p] = -1;
      requests[id].first_column_time[p] = -1.0;
    end
    requests[id].complete_time = -1.0;
    requests[id].pclk_hit = 0;
    requests[id].pclk_hit_time = -1.0;
    requests[id].release_edge = -1;
    requests[id].status = -1;
    requests[id].visible_time = 1.0e12;
    requests[id].behind_same = '{0, 0};
    requests[id].order_due = '{-1.0, -1.0};
    requests[id].predecessor = '{-1, -1};
    requests[id].burst = spec.burst;
    requests[id].replay_reads = '{0, 0};
    if (spec.label != 0) label_id[spec.label] = id;
    offer_id[port] = id;
    offer_valid[port] = 1;
  endfunction

  // allocation notices
  function automatic void contention_check(int id);
    int c;
    int wait_cycles;
    int first;
    int busy_peak;
    int granted_by [8];
    bit granted_at [$];
    c = requests[id].chan;
    first = requests[id].accept_edge + 3;
    wait_cycles = requests[id].notice_edge - first;
    if (wait_cycles > worst_wait) worst_wait = wait_cycles;
    if (requests[id].notice_edge - requests[id].accept_edge > worst_latency) begin
      worst_latency = requests[id].notice_edge - requests[id].accept_edge;
    end
    latency_count[(wait_cycles < 4) ? wait_cycles + 3 : 7]++;
    if (wait_cycles > 0) contended++;
    if (wait_cycles <= 0 || wait_cycles >= 64) return;

    // grants that the channel gave while the request waited
    for (int k = 0; k < 8; k++) granted_by[k] = 0;
    for (int k = 0; k < wait_cycles; k++) granted_at.push_back(0);
    for (int k = grant_edges[c].size() - 1; k >= 0; k--) begin
      if (grant_edges[c][k] < first) break;
      if (grant_edges[c][k] >= requests[id].notice_edge) continue;
      granted_by[grant_ports[c][k]]++;
      granted_at[grant_edges[c][k] - first] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      if (k != requests[id].port && granted_by[k] > 1) begin
        report_error($sformatf("%s waited %0d cycles while port %0d was granted channel %0d %0d times",
                               request_name(id), wait_cycles, k, c, granted_by[k]));
      end
    end

    // with few busy slots the input queue has room, so every waiting cycle must grant another port
    busy_peak = 0;
    for (int e = requests[id].accept_edge; e <= requests[id].notice_edge; e++) begin
      if (busy_trace[c][e % 64] > busy_peak) busy_peak = busy_trace[c][e % 64];
    end
    if (busy_peak < 12) begin
      foreach (granted_at[k]) begin
        if (!granted_at[k]) begin
          report_error($sformatf("%s not granted at edge %0d although channel %0d granted nobody else",
                                 request_name(id), first + k - 1, c));
          break;
        end
      end
    end
  endfunction

  function automatic void grant(int id, int port, int chan, int slot);
    logic [7:0] allowed;
    requests[id].notice_edge = fclk_edge;
    requests[id].grant_order = 2 * fclk_edge;
    requests[id].grant_time = fclk_time - fclk_period;
    requests[id].grant_early = requests[id].grant_time;
    if (last_notice_edge[port] == fclk_edge - 1) begin
      requests[id].grant_early = fclk_time - 2.0 * fclk_period;
      requests[id].grant_order--;
    end
    last_notice_edge[port] = fclk_edge;
    requests[id].chan = chan;
    requests[id].slot = slot;
    requests[id].grant_state = chan_state[chan];
    requests[id].error_state = error_expectation(id);
    requests[id].state = REQ_BUSY;
    if (pclk_reset_state[chan] != NO && requests[id].grant_time < pclk_reset_time[chan] + 10.0 * fclk_period) begin
      requests[id].pclk_hit = 1;
      requests[id].pclk_hit_time = pclk_reset_time[chan];
    end
    notices_per_channel[chan]++;
    pick_track(id);
    order_track(id);

    allowed = allowed_channels(id, fclk_time);
    if (!allowed[chan]) begin
      report_error($sformatf("%s steered to channel %0d, address map gives %b", request_name(id), chan, allowed));
    end
    if (fclk_edge - requests[id].accept_edge < 3) begin
      report_error($sformatf("%s noticed %0d edges after acceptance", request_name(id),
                             fclk_edge - requests[id].accept_edge));
    end
    if (slot_owner[chan][slot] >= 0) begin
      report_error($sformatf("%s given slot %0d of channel %0d, still busy with request %0d", request_name(id), slot,
                             chan, slot_owner[chan][slot]));
      busy_count[chan]--;
    end
    slot_owner[chan][slot] = id;
    busy_count[chan]++;

    if (requests[id].write) begin
      write_grant_time[chan].push_back(requests[id].grant_time);
      write_grant_early[chan].push_back(requests[id].grant_early);
      if (requests[id].error_state == YES || requests[id].grant_state == NO) write_grant_kind[chan].push_back(NO);
      else if (requests[id].error_state == NO && requests[id].grant_state == YES) write_grant_kind[chan].push_back(YES);
      else write_grant_kind[chan].push_back(UNSURE);
    end
    grant_edges[chan].push_back(fclk_edge);
    grant_ports[chan].push_back(port);
    if (grant_edges[chan].size() > 256) begin
      void'(grant_edges[chan].pop_front());
      void'(grant_ports[chan].pop_front());
    end
    if (contention_on && gate_on_notice[port]) contention_check(id);
  endfunction

  // With every port holding two older requests for the channel, each run of eight grants covers every port.
  function automatic void check_rotation(int port, int chan);
    bit saturated;
    bit seen [8];
    saturated = 1;
    for (int i = 0; i < 8; i++) begin
      int ready;
      ready = 0;
      foreach (pending[i][k]) begin
        if (requests[pending[i][k]].accept_edge <= fclk_edge - 4
            && allowed_channels(pending[i][k], fclk_time) == (8'b1 << chan)) ready++;
      end
      if (ready < 2) saturated = 0;
    end
    if (!saturated) begin
      rotation_window[chan].delete();
      return;
    end
    rotation_window[chan].push_back(port);
    if (rotation_window[chan].size() > 8) void'(rotation_window[chan].pop_front());
    if (rotation_window[chan].size() < 8) return;
    rotation_checked++;
    foreach (seen[i]) seen[i] = 0;
    foreach (rotation_window[chan][k]) seen[rotation_window[chan][k]] = 1;
    foreach (seen[i]) begin
      if (!seen[i]) begin
        report_error($sformatf("channel %0d granted ports %p with every port waiting, port %0d left out", chan,
                               rotation_window[chan], i));
        rotation_window[chan].delete();
        break;
      end
    end
  endfunction

  // A notice that may have waited an edge was granted before any notice of the same edge that did not wait,
  // because a channel grants once per cycle.
  function automatic void sample_notices();
    int ports [$];
    int ids [$];
    int waited [$];
    for (int i = 0; i < 8; i++) begin
      int seq;
      int id;
      int at;
      bit late;
      logic [7:0] older;
      if (!alloc_valid[i]) continue;
      if (rotation_on) check_rotation(i, alloc_chan[i]);
      notices++;
      seq = alloc_seq[i];
      if (seq > 1 || seq >= pending[i].size()) begin
        report_error($sformatf("port %0d notice with alloc_seq %0d and %0d requests waiting", i, seq,
                               pending[i].size()));
        continue;
      end
      id = pending[i][seq];
      pending[i].delete(seq);

      // one port, one channel: acceptance order
      for (int k = 0; k < seq; k++) begin
        older = allowed_channels(pending[i][k], fclk_time);
        if (older == (8'b1 << alloc_chan[i])) begin
          report_error($sformatf("port %0d granted a younger request to channel %0d before an older one", i,
                                 alloc_chan[i]));
        end
      end

      // put notices that may have waited first, keeping port order otherwise
      late = last_notice_edge[i] == fclk_edge - 1;
      at = ports.size();
      while (at > 0 && late && !waited[at - 1]) at--;
      ports.insert(at, i);
      ids.insert(at, id);
      waited.insert(at, late);
    end
    foreach (ports[k]) grant(ids[k], ports[k], alloc_chan[ports[k]], alloc_slot[ports[k]]);
  endfunction

  // releases
  function automatic void release_line(int c);
    int slot;
    int id;
    int status;
    logic [3:0] allowed;
    string reason;
    slot = rel_slot[c];
    status = rel_status[c];
    id = slot_owner[c][slot];
    if (id < 0) begin
      report_error($sformatf("release on channel %0d of slot %0d, which is not busy (status %0d)", c, slot, status));
      return;
    end
    if (rel_port[c] != 3'(requests[id].port) || rel_host[c] != requests[id].host || rel_write[c] != requests[id].write
        || rel_mask[c] != requests[id].mask) begin
      report_error($sformatf("release of %s carries port %0d host %h write %0b mask %0d", request_name(id), rel_port[c],
                             rel_host[c], rel_write[c], rel_mask[c]));
    end
    allowed = allowed_status(id, reason);
    if (!allowed[status]) begin
      string state;
      state = requests[id].grant_state == YES ? "open" : "closed or changing";
      report_error($sformatf("%s released with status %0d, allowed %b (status 3 to 0), granted %0d edges ago, %s %s",
                             request_name(id), status, allowed, fclk_edge - requests[id].notice_edge,
                             {"channel ", state}, reason));
    end

    // replays of a line released with a status that its reads allow
    if (allowed[status] && (status == STATUS_OK || status == STATUS_POISONED)) begin
      replays_checked[c] += requests[id].replay_reads[0] + requests[id].replay_reads[1];
    end
    check_release_latency(c, id);
    requests[id].state = REQ_RELEASED;
    requests[id].status = status;
    requests[id].release_edge = fclk_edge;
    slot_owner[c][slot] = -1;
    busy_count[c]--;
    live_count--;
    status_count[status]++;
  endfunction

  // A line alone on its channel, with ready high and no other line completing near it, is offered a fixed
  // number of fclk edges after its last completion reached the capture.
  function automatic void check_release_latency(int c, int id);
    int edges;
    real complete;
    complete = requests[id].complete_time;
    if (!latency_check_on || requests[id].label == 0 || rel_ready_pct[c] != 100 || complete < 0.0) return;
    if (complete < last_release_time[c] + 16.0 * fclk_period) return;
    for (int s = 0; s < 64; s++) begin
      int other;
      other = slot_owner[c][s];
      if (other < 0 || other == id) continue;
      if (requests[other].complete_time < 0.0 || requests[other].complete_time > complete - 16.0 * fclk_period) return;
    end
    edges = $rtoi($ceil((rel_offer_time[c] - complete - PCLK_PERIOD) / fclk_period - 0.001));
    latency_checked++;
    if (latency_edges_seen.exists(edges)) latency_edges_seen[edges]++;
    else latency_edges_seen[edges] = 1;
    if (edges < RELEASE_EDGES_MIN || edges > RELEASE_EDGES_MAX) begin
      report_error($sformatf("%s offered %0d fclk edges after its completion, expected %0d to %0d", request_name(id),
                             edges, RELEASE_EDGES_MIN, RELEASE_EDGES_MAX));
    end
  endfunction

  function automatic void sample_releases();
    for (int c = 0; c < 8; c++) begin
      logic [47:0] fields;
      fields = {rel_slot[c], rel_port[c], rel_host[c], rel_write[c], rel_mask[c], rel_status[c]};
      if (rel_stalled[c] && (!rel_valid[c] || fields != rel_stalled_fields[c])) begin
        report_error($sformatf("release port %0d dropped or changed its release before the transfer", c));
      end
      rel_stalled[c] = 0;

      // a release newly on the port came with the edge before this one
      if (rel_valid[c] && rel_taken[c]) rel_offer_time[c] = fclk_time - fclk_period;
      rel_taken[c] = !rel_valid[c];
      if (!(rel_valid[c] && rel_ready_drive[c])) rel_run[c] = 0;
      if (!rel_valid[c]) continue;
      if (!rel_ready_drive[c]) begin
        rel_stalled[c] = 1;
        rel_stalled_fields[c] = fields;
        continue;
      end
      rel_taken[c] = 1;
      rel_run[c]++;
      if (rel_run[c] > rel_run_peak[c]) rel_run_peak[c] = rel_run[c];
      release_line(c);
      last_release_time[c] = fclk_time;
    end
  endfunction

  // Input queue writes. The first line written for a busy slot is its request's, a later one is a replay.
  function automatic void sample_queue_writes();
    if (!probes_connected) return;
    for (int c = 0; c < 8; c++) begin
      int id;
      int after_accept;
      int after_grant;
      bit at_once;
      if (!line_queued[c]) continue;
      id = slot_owner[c][line_queued_slot[c]];
      if (id < 0) begin
        queue_strays++;
        continue;
      end
      if (requests[id].queue_edge >= 0) begin
        queue_replays++;
        continue;
      end
      requests[id].queue_edge = fclk_edge;
      queue_lines++;
      if (line_queued_write[c] != requests[id].write || line_queued_mask[c] != requests[id].mask
          || line_queued_bank[c] != line_bank(requests[id].addr) || line_queued_row[c] != line_row(requests[id].addr)
          || line_queued_column[c] != line_column(requests[id].addr)) begin
        report_error($sformatf("input queue line of channel %0d slot %0d differs from %s", c, line_queued_slot[c],
                               request_name(id)));
      end

      // The grant is taken as the edge at which alloc_valid rose. A notice that waited an edge behind another
      // notice of its port rose one edge after its grant, so its line shows one edge less.
      after_accept = fclk_edge - requests[id].accept_edge;
      after_grant = fclk_edge - (requests[id].notice_edge - 1);
      at_once = requests[id].notice_edge == requests[id].accept_edge + 3;
      if (queue_after_accept.exists(after_accept)) queue_after_accept[after_accept]++;
      else queue_after_accept[after_accept] = 1;
      if (queue_after_grant.exists(after_grant)) queue_after_grant[after_grant]++;
      else queue_after_grant[after_grant] = 1;
      if (after_accept > queue_worst_accept) queue_worst_accept = after_accept;
      if (after_grant > queue_worst_grant) queue_worst_grant = after_grant;

      if (at_once) begin
        if (queue_at_once.exists(after_accept)) queue_at_once[after_accept]++;
        else queue_at_once[after_accept] = 1;
        if (after_accept != QUEUE_EDGES_AT_ONCE) begin
          report_error($sformatf("%s granted at once and written into the input queue %0d edges after acceptance, %s",
                                 request_name(id), after_accept, $sformatf("expected %0d", QUEUE_EDGES_AT_ONCE)));
        end
      end
      if (after_grant > QUEUE_EDGES_AFTER_GRANT) begin
        report_error($sformatf("%s written into the input queue %0d edges after its grant, at most %0d",
                               request_name(id), after_grant, QUEUE_EDGES_AFTER_GRANT));
      end
    end
  endfunction

  // acceptances
  function automatic void sample_acceptances();
    for (int i = 0; i < 8; i++) begin
      int id;
      if (top_enable_state == NO && req_ready[i]) report_error($sformatf("port %0d ready while ENABLE is 0", i));
      if (!(offer_on_port[i] && req_ready[i])) continue;

      // a port takes a request only with ENABLE at 1, so a write of 1 has taken effect
      if (top_enable_state == UNSURE && top_enable_target) begin
        top_enable_state = YES;
        update_all_channel_states();
      end
      if (pending[i].size() >= 3) report_error($sformatf("port %0d took a fourth request without a notice", i));
      id = offer_id[i];
      requests[id].state = REQ_WAITING;
      requests[id].accept_edge = fclk_edge;
      requests[id].accept_time = fclk_time;
      pending[i].push_back(id);
      offer_valid[i] = 0;
      offer_on_port[i] = 0;
      live_count++;
      accepted++;
    end
  endfunction

  function automatic void plan_offers();
    for (int i = 0; i < 8; i++) begin
      if (offer_valid[i]) continue;
      if (gate_on_notice[i] && pending[i].size() > 0) continue;
      if (directed[i].size() > 0) offer(i, directed[i].pop_front());
      else if (gen_mode[i] != GEN_OFF && $urandom_range(99) >= idle_pct[i]) offer(i, generate_request(i));
    end
  endfunction

  always @(posedge fclk) begin
    fclk_edge++;
    fclk_time = $realtime;
    apply_deferred_states();
    if (checks_on) begin
      if (!rst_fclk_n) begin
        for (int i = 0; i < 8; i++) begin
          if (req_ready[i] || alloc_valid[i] || rel_valid[i]) begin
            report_error($sformatf("port %0d ready or valid while rst_fclk_n is low", i));
          end
          rel_taken[i] = 1;
          rel_run[i] = 0;
        end
      end else begin
        sample_notices();
        sample_queue_writes();
        sample_releases();
        sample_acceptances();
      end
      for (int c = 0; c < 8; c++) busy_trace[c][fclk_edge % 64] = busy_count[c];
    end
    plan_offers();
    for (int c = 0; c < 8; c++) begin
      rel_ready_drive[c] = $urandom_range(99) < rel_ready_pct[c] && fclk_edge >= rel_hold_until[c];
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive inputs on the falling edge, so that no clock inside the design sees them change at its own edge.
  // An offer or a release hold made by another process takes effect here, and the next rising edge is judged
  // by what was driven.
  always @(negedge fclk) begin
    for (int i = 0; i < 8; i++) begin
      offer_on_port[i] = offer_valid[i];
      req_valid[i] <= offer_valid[i];
      if (offer_valid[i]) begin
        req_addr[i] <= requests[offer_id[i]].addr;
        req_host[i] <= requests[offer_id[i]].host;
        req_write[i] <= requests[offer_id[i]].write;
        req_mask[i] <= requests[offer_id[i]].mask;
        req_parity[i] <= requests[offer_id[i]].parity;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (fclk_edge < rel_hold_until[c]) rel_ready_drive[c] = 0;
      rel_ready[c] <= rel_ready_drive[c];
    end
  end

  // pick model bookkeeping
  function automatic void pick_stop(int c, string reason);
    if (!pick_model_on[c]) return;
    pick_model_on[c] = 0;
    $display("[%0.1f ns] pick model of channel %0d stopped: %s", $realtime, c, reason);
  endfunction

  function automatic void pick_start(logic [7:0] channels);
    pick_used = 1;
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      pick_model_on[c] = 1;
      pick_first_checked[c] = -1;
      pick_lines[c].delete();
      pick_pointer[c] = 0;
      pick_last_taken[c] = -1.0e9;
      pick_queue_full[c] = 0;
      pick_last_visible[c] = -1.0e9;
      pick_hold_end[c] = '{-1.0, -1.0};
      pick_queue[c][0].delete();
      pick_queue[c][1].delete();
    end
  endfunction

  // Earliest pick edge for a half: input queue three fclk edges after the grant, then two pclk edges
  // to the splitter and one for the entry's registered bits.
  function automatic real pick_earliest(int id);
    return requests[id].grant_early + 3.0 * fclk_period + 2.0 * 1.25 - 0.05;
  endfunction

  function automatic void pick_track(int id);
    int c;
    c = requests[id].chan;
    if (!pick_model_on[c]) return;
    if (requests[id].grant_state == NO || requests[id].error_state == YES) return;
    if (requests[id].grant_state != YES || requests[id].error_state != NO) begin
      pick_stop(c, $sformatf("%s may or may not reach the partition", request_name(id)));
      return;
    end
    pick_enqueue(id);
  endfunction

  function automatic void pick_enqueue(int id);
    int c;
    c = requests[id].chan;
    pick_lines[c].push_back(id);
    for (int p = 0; p < 2; p++) begin
      if (!requests[id].mask[p]) continue;
      if (pick_queue[c][p].size() == 0) pick_head_since[c][p] = pick_earliest(id);
      foreach (pick_queue[c][p][k]) begin
        int older;
        older = pick_queue[c][p][k];
        if (requests[older].addr[27:3] != requests[id].addr[27:3]) continue;
        requests[id].behind_same[p] = 1;

        // either half may be the younger when both notices may have waited
        if (!surely_before(older, id)) requests[older].behind_same[p] = 1;
      end
      pick_queue[c][p].push_back(id);
    end
  endfunction

  function automatic void pick_retire(int c, int p, int id);
    real issued;
    issued = $realtime - 1.25;

    // measure how late an entry that was due issues, even once the model has stopped
    if (requests[id].order_due[p] >= 0.0) begin
      int late;
      late = int'((issued - requests[id].order_due[p]) / 1.25);
      if (late > pick_order_late) pick_order_late = late;
      if (requests[id].burst >= 0 && bursts[requests[id].burst].pc == p) bursts[requests[id].burst].measured++;
    end
    if (!pick_model_on[c]) return;
    if (issued - (requests[id].grant_early + 3.0 * fclk_period) < pick_fastest) begin
      pick_fastest = issued - (requests[id].grant_early + 3.0 * fclk_period);
    end
    foreach (pick_queue[c][p][k]) begin
      if (pick_queue[c][p][k] != id) continue;
      pick_queue[c][p].delete(k);

      // A hold may outlast its entry by a cycle.
      if (k == 0 && (issued - pick_head_since[c][p]) / 1.25 >= real'(part_hi[c][5][23:16]) - 3.0) begin
        pick_hold_end[c][p] = issued + 2.0 * 1.25;
      end
      if (k == 0 && pick_queue[c][p].size() > 0) begin
        real arrival;
        arrival = pick_earliest(pick_queue[c][p][0]);
        pick_head_since[c][p] = issued > arrival ? issued : arrival;
      end
      return;
    end
    pick_stop(c, $sformatf("column command for %s, which the model does not hold", request_name(id)));
  endfunction

  // column commands against the line in the tag's slot
  function automatic bit line_matches(int id, int c, int p, logic [4:0] bank, logic [4:0] column, logic write);
    if (id < 0) return 0;
    return requests[id].chan == c && requests[id].mask[p] && requests[id].write == write
           && line_bank(requests[id].addr) == bank && line_column(requests[id].addr) == column;
  endfunction

  function automatic int address_key(int c, int p, logic [4:0] bank, logic [14:0] row, logic [4:0] column);
    return {c[2:0], p[0], bank, row, column};
  endfunction

  function automatic int line_key(int id, int p);
    return address_key(requests[id].chan, p, line_bank(requests[id].addr), line_row(requests[id].addr),
                       line_column(requests[id].addr));
  endfunction

  // Two grants to one channel with the same grant order both waited for their notice, so their order is open.
  function automatic bit surely_before(int older, int younger);
    return requests[older].grant_order < requests[younger].grant_order;
  endfunction

  // queue each half of a line that surely reaches its partition behind the halves of its address
  function automatic void order_track(int id);
    if (requests[id].grant_state != YES || requests[id].error_state != NO) return;
    for (int p = 0; p < 2; p++) begin
      int key;
      int chain;
      if (!requests[id].mask[p]) continue;
      key = line_key(id, p);
      if (address_lines.exists(key) && address_lines[key].size() > 0) begin
        requests[id].predecessor[p] = address_lines[key][address_lines[key].size() - 1];
      end
      address_lines[key].push_back(id);
      chain = address_lines[key].size();
      if (chain > order_chain_peak) order_chain_peak = chain;
      if (requests[id].burst >= 0 && bursts[requests[id].burst].pc == p
          && chain > bursts[requests[id].burst].chain_peak) begin
        bursts[requests[id].burst].chain_peak = chain;
      end
    end
  endfunction

  // A half may issue only after every half granted before it to the same bank, row and column.
  function automatic void order_check(int id, int p, int key);
    int position;
    int ahead;
    if (!address_lines.exists(key)) return;
    position = -1;
    for (int k = 0; k < address_lines[key].size(); k++) begin
      if (address_lines[key][k] == id) begin
        position = k;
        break;
      end
    end
    if (position < 0) return;
    for (int k = 0; k < position; k++) begin
      int older;
      older = address_lines[key][k];
      if (surely_before(older, id)) begin
        report_error($sformatf("%s issued on pseudo-channel %0d before %s, granted earlier to the same address",
                               request_name(id), p, request_name(older)));
      end else begin
        order_unsure++;
      end
    end
    ahead = requests[id].predecessor[p];
    if (ahead >= 0) begin
      order_pairs[requests[ahead].write][requests[id].write]++;
      if (requests[id].burst >= 0 && bursts[requests[id].burst].pc == p) begin
        bursts[requests[id].burst].ordered++;
        bursts[requests[id].burst].pairs[{requests[ahead].write, requests[id].write}]++;
      end
    end
    address_lines[key].delete(position);
    if (address_lines[key].size() == 0) address_lines.delete(key);
  endfunction

  function automatic void order_forget(int c);
    int keys [$];
    foreach (address_lines[key]) if (key[28:26] == c[2:0]) keys.push_back(key);
    foreach (keys[k]) address_lines.delete(keys[k]);
  endfunction

  function automatic void check_column(int c, int p);
    int slot;
    int id;
    int key;
    int gid;
    logic [4:0] bank;
    logic [4:0] column;
    logic [14:0] row;
    logic write;
    if (!col_valid[c][p]) begin
      if (tag_valid[c][p]) report_error($sformatf("channel %0d pseudo-channel %0d tag without a column command", c, p));
      return;
    end
    if (!tag_valid[c][p]) begin
      report_error($sformatf("channel %0d pseudo-channel %0d column command without a tag", c, p));
      return;
    end
    write = col_write[c][p];
    if (tag_write[c][p] != write) report_error($sformatf("channel %0d tag_write differs from col_write", c));
    measure_columns[c] += measure_on ? 1 : 0;
    slot = tag_slot[c][p * 6 +: 6];
    bank = col_bank[c][p * 5 +: 5];
    column = col_addr[c][p * 5 +: 5];

    // find the line: the slot's request, or one lost to an fclk reset whose commands still drain
    id = slot_owner[c][slot];
    if (!line_matches(id, c, p, bank, column, write)) begin
      if (line_matches(stale_owner[c][slot], c, p, bank, column, write)) begin
        id = stale_owner[c][slot];
      end else begin
        report_error($sformatf("channel %0d pseudo-channel %0d %s bank %0d column %0d for slot %0d, which holds %s",
                               c, p, write ? "WR" : "RD", bank, column, slot, id >= 0 ? request_name(id) : "nothing"));
        return;
      end
    end
    row = line_row(requests[id].addr);
    if (!dram_open[c][p * 32 + bank] || dram_row[c][(p * 32 + bank) * 15 +: 15] != row) begin
      report_error($sformatf("%s issued to bank %0d while row %0d is %s, line row %0d", request_name(id), bank,
                             dram_row[c][(p * 32 + bank) * 15 +: 15], dram_open[c][p * 32 + bank] ? "open" : "closed",
                             row));
    end
    if (requests[id].error_state == YES) report_error($sformatf("%s in error reached the partition", request_name(id)));
    if (requests[id].grant_state == NO) begin
      report_error($sformatf("%s granted to a closed channel reached the partition", request_name(id)));
    end

    // data order: first commands in grant order, no read overtaken by a later write
    key = address_key(c, p, bank, row, column);
    gid = requests[id].notice_edge;
    if (requests[id].issues[p] == 0) begin
      order_check(id, p, key);
      if (max_column_gid.exists(key) && max_column_gid[key] > gid) begin
        report_error($sformatf("%s issued after a line to the same address granted later", request_name(id)));
      end
      if (!max_column_gid.exists(key) || max_column_gid[key] < gid) max_column_gid[key] = gid;
      requests[id].first_column_time[p] = $realtime;
    end else if (write) begin
      report_error($sformatf("%s issued a second WR on pseudo-channel %0d", request_name(id), p));
    end else begin
      if (requests[id].outstanding[p] != 0) begin
        report_error($sformatf("%s read again before its ECC status", request_name(id)));
      end
      if (requests[id].last_ok[p]) report_error($sformatf("%s read again after passing ECC", request_name(id)));
      if (requests[id].issues[p] - 1 >= retry_limit) begin
        report_error($sformatf("%s replayed beyond RETRY_LIMIT %0d", request_name(id), retry_limit));
      end
      if (write_seen(id, requests[id].fail_time[p]) == YES) begin
        report_error($sformatf("%s replayed after a write to its channel was granted", request_name(id)));
      end

      // A replay counts once it reads the bank, row and column of its request again, on the pseudo-channel of
      // the failed half, after the failed status and before the release. The release then judges its status.
      if (requests[id].state == REQ_BUSY && requests[id].outstanding[p] == 0 && !requests[id].last_ok[p]
          && requests[id].fail_time[p] >= 0.0 && requests[id].issues[p] - 1 < retry_limit
          && write_seen(id, requests[id].fail_time[p]) != YES && dram_open[c][p * 32 + bank]
          && dram_row[c][(p * 32 + bank) * 15 +: 15] == row) begin
        requests[id].replay_reads[p]++;
        replay_reads[c]++;
      end
      replays++;
    end
    if (requests[id].issues[p] == 0) pick_retire(c, p, id);
    else pick_stop(c, "replay");
    if (!write && last_write_gid.exists(key) && last_write_gid[key] > gid) begin
      report_error($sformatf("%s reads the data of a write granted after it", request_name(id)));
    end
    requests[id].issues[p]++;

    // writes complete at their tag, reads get an ECC status later
    if (write) begin
      last_write_gid[key] = gid;
      update_complete(id);
    end else begin
      ecc_entry_t entry;
      requests[id].version[p] = last_write_gid.exists(key) ? last_write_gid[key] : -1;
      requests[id].outstanding[p]++;
      entry.slot = slot;
      entry.id = id;
      entry.ok = requests[id].issues[p] > requests[id].fail_plan[p];
      if (entry.ok && ecc_fail_pct > 0 && requests[id].label == 0 && $urandom_range(99) < ecc_fail_pct) entry.ok = 0;
      entry.due = pclk_edge[c] + $urandom_range(ecc_latency_max, ecc_latency_min);
      entry.issued = $realtime;
      ecc_queue[c][p].push_back(entry);
    end
  endfunction

  function automatic void record_ecc(int c, int p);
    int id;
    id = ecc_drive_id[c][p];
    if (id < 0) return;
    if (requests[id].state != REQ_BUSY) return;
    requests[id].outstanding[p]--;
    requests[id].last_ok[p] = ecc_drive_ok[c][p];
    if (!ecc_drive_ok[c][p]) requests[id].fail_time[p] = $realtime;
    update_complete(id);
  endfunction

  // Pick a slot whose half on this pseudo-channel is not awaited, never a requested read half still
  // waiting for its RD. A slot that changes hands before the status reaches the top passes the
  // status to its new owner, so free slots come only from a channel without traffic.
  function automatic int quiet_slot(int c, int p);
    for (int tries = 0; tries < 8; tries++) begin
      int slot;
      int id;
      slot = $urandom_range(63);
      id = slot_owner[c][slot];
      if (tag_valid[c][p] && tag_slot[c][p * 6 +: 6] == 6'(slot)) continue;
      if (c == stray_free_channel) begin
        if (id < 0) return slot;
        continue;
      end
      if (id < 0 || (rel_valid[c] && rel_slot[c] == 6'(slot))) continue;
      if (requests[id].write || !requests[id].mask[p]) return slot;
      if (requests[id].issues[p] > 0 && requests[id].outstanding[p] == 0 && half_final(id, p)) return slot;
    end
    return -1;
  endfunction

  // place of a bank in the refresh turn 0, 4, 8 to 28, 1, 5 and so on
  function automatic int turn_position(logic [4:0] bank);
    return 8 * int'(bank[1:0]) + int'(bank[4:2]);
  endfunction

  function automatic void turn_restart(int c);
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 32; b++) begin
        turn_served[c][p][b] = 0;
        turn_last_ref[c][p][b] = -1;
      end
    end
  endfunction

  // A REF serves the next fall of its bank in the turn, counted from bank 0 when the watch began. Every bank
  // whose next fall comes earlier in the turn has fallen due and still waits, whatever the phase of the
  // T_REFI count, so the bank and these are surely due at once.
  function automatic void turn_track(int c, int p, logic [4:0] bank);
    int index;
    int oldest;
    int waiting;
    index = 32 * turn_served[c][p][bank] + turn_position(bank);
    oldest = index;
    waiting = 1;
    for (int b = 0; b < 32; b++) begin
      int next;
      next = 32 * turn_served[c][p][b] + turn_position(5'(b));
      if (next >= index) continue;
      waiting++;
      if (next < oldest) oldest = next;
    end
    turn_served[c][p][bank]++;
    turn_refreshes[c][p]++;
    if (turn_last_ref[c][p][bank] >= 0 && pclk_edge[c] - turn_last_ref[c][p][bank] > turn_gap_peak[c][p]) begin
      turn_gap_peak[c][p] = pclk_edge[c] - turn_last_ref[c][p][bank];
    end
    turn_last_ref[c][p][bank] = pclk_edge[c];
    if (waiting > turn_due_peak[c][p]) turn_due_peak[c][p] = waiting;
    if (index - oldest > turn_skip_peak[c][p]) turn_skip_peak[c][p] = index - oldest;
    if (index - oldest >= 16) turn_far[c][p]++;
    if (index - oldest >= 32) begin
      report_error($sformatf("channel %0d pseudo-channel %0d REF to bank %0d while bank %0d has waited a whole turn",
                             c, p, bank, oldest % 32 / 8 + oldest % 8 * 4));
    end
  endfunction

  function automatic void sample_pclk(int c);
    pclk_edge[c]++;
    settle_timing(c);
    if (!checks_on) return;
    if (!rst_pclk_n[c]) begin
      if (tag_valid[c] != 2'b00) report_error($sformatf("channel %0d tag valid in pclk reset", c));
      if (turn_watch[c]) turn_restart(c);
    end else begin
      for (int p = 0; p < 2; p++) begin
        check_column(c, p);
        if (turn_watch[c] && row_valid[c][p] && row_op[c][p * 2 +: 2] == 2'd3) begin
          turn_track(c, p, row_bank[c][p * 5 +: 5]);
        end
        if (reset_trigger[c] == TRIGGER_REF && row_valid[c][p] && row_op[c][p * 2 +: 2] == 2'd3) trigger_hit[c] = 1;
        if (reset_trigger[c] == TRIGGER_WR && col_valid[c][p] && col_write[c][p]) trigger_hit[c] = 1;
        if (row_valid[c][p] && row_op[c][p * 2 +: 2] == 2'd3) dram_refreshes[c]++;
        if (row_valid[c][p] && row_op[c][p * 2 +: 2] == 2'd2) prea_edge[c] = pclk_edge[c];
      end
      if (measure_on) measure_cycles[c]++;
    end
    for (int p = 0; p < 2; p++) begin
      if (ecc_drive_valid[c][p]) record_ecc(c, p);
    end
    sample_command_queues(c);
  endfunction

  // command queue model
  function automatic void command_model_clear(int c);
    for (int p = 0; p < 2; p++) begin
      foreach (command_entries[c][p][k]) pairs_flushed += command_entries[c][p][k].doubts;
      command_entries[c][p].delete();
      every_bank_edge[c][p] = -1000;
      hold_until[c][p] = -1000;
      last_column_edge[c][p] = -1000;
      for (int b = 0; b < 32; b++) begin
        bank_row_edge[c][p][b] = -1000;
        refresh_edge[c][p][b] = -1000;
      end
    end
  endfunction

  // A column command takes its half out of the model. A timed half gives a pick latency, and a half that was
  // ready while the column slot stayed idle is judged now that the row commands in between are known.
  function automatic void leave_command_queue(int c, int p, int issued);
    int slot;
    logic [4:0] bank;
    logic [2:0] group;
    bit write;
    int previous;
    slot = tag_slot[c][p * 6 +: 6];
    bank = col_bank[c][p * 5 +: 5];
    group = {bank[4], bank[1:0]};
    write = col_write[c][p];

    // spacing to the previous column command in the same direction and another bank group
    previous = last_column_edge[c][p];
    if (last_column_edge[c][p] >= 0 && group != last_column_group[c][p] && write == last_column_write[c][p]) begin
      group_spacing[issued - last_column_edge[c][p] < 4 ? issued - last_column_edge[c][p] : 4]++;
    end
    last_column_edge[c][p] = issued;
    last_column_group[c][p] = group;
    last_column_write[c][p] = write;

    for (int k = 0; k < command_entries[c][p].size(); k++) begin
      queued_half_t half;
      bit row_between;
      half = command_entries[c][p][k];
      if (half.slot != slot) continue;
      command_entries[c][p].delete(k);

      if (half.timed) begin
        row_between = bank_row_edge[c][p][bank] >= half.written || every_bank_edge[c][p] >= half.written;
        if (row_between) begin
          pick_latency_held++;
        end else if (previous > half.written) begin
          pick_latency_passed++;
        end else begin
          if (pick_latency_count.exists(issued - half.written)) pick_latency_count[issued - half.written]++;
          else pick_latency_count[issued - half.written] = 1;
          if (issued - half.written > pick_latency_worst) pick_latency_worst = issued - half.written;
        end
      end

      // a refresh blocks the entries of its bank until the bank is closed and refreshed
      if (half.doubt_edge >= 0) begin
        if (refresh_edge[c][p][bank] >= half.doubt_edge) begin
          pairs_held += half.doubts;
        end else begin
          report_error($sformatf("channel %0d pseudo-channel %0d column slot idle at pclk edge %0d after a %s to %s",
                                 c, p, half.doubt_edge, write ? "WR" : "RD",
                                 $sformatf("another bank group, while %s was a ready row hit; it issued at edge %0d",
                                           request_name(half.id), issued)));
        end
      end
      return;
    end
  endfunction

  // At a pclk edge, the column command of the previous edge leaves the model and the writes of this edge enter.
  function automatic void sample_command_queues(int c);
    int now;
    now = pclk_edge[c];
    if (!rst_pclk_n[c] || (probes_connected && queues_flushed[c])) begin
      command_model_clear(c);
      return;
    end
    for (int p = 0; p < 2; p++) begin
      if (col_valid[c][p]) leave_command_queue(c, p, now - 1);

      // row commands of the previous edge; PREA and REF mask every entry
      if (row_valid[c][p]) begin
        if (row_op[c][p * 2 +: 2] >= 2'd2) every_bank_edge[c][p] = now - 1;
        else bank_row_edge[c][p][row_bank[c][p * 5 +: 5]] = now - 1;
        if (row_op[c][p * 2 +: 2] == 2'd3) refresh_edge[c][p][row_bank[c][p * 5 +: 5]] = now - 1;
      end

      if (probes_connected && half_queued[c][p]) begin
        queued_half_t half;
        half.slot = half_queued_slot[c];
        half.id = slot_owner[c][half.slot];
        if (half.id >= 0 && !requests[half.id].mask[p]) half.id = -1;
        half.written = now;
        half.first = half.id >= 0 && requests[half.id].issues[p] == 0;
        half.timed = 0;
        half.doubt_edge = -1;
        half.doubts = 0;
        command_entries[c][p].push_back(half);
      end
    end
  endfunction

  // ECC status of one read per pseudo-channel and cycle, in any order
  function automatic void drive_ecc(int c);
    logic [1:0] valid;
    logic [11:0] slot;
    logic [1:0] ok;
    valid = 2'b00;
    slot = '0;
    ok = 2'b00;
    for (int p = 0; p < 2; p++) begin
      int ready [$];
      real drain_end;
      ecc_drive_valid[c][p] = 0;
      ecc_drive_id[c][p] = -1;

      // discard status of reads from before a pclk reset that the drain did not cover
      drain_end = pclk_reset_end[c] + (top_reg[4][15:0] - 8) * fclk_period;
      if (pclk_reset_end[c] > pclk_reset_time[c] && $realtime > drain_end) begin
        for (int k = ecc_queue[c][p].size() - 1; k >= 0; k--) begin
          if (ecc_queue[c][p][k].issued < pclk_reset_time[c]) ecc_queue[c][p].delete(k);
        end
      end

      foreach (ecc_queue[c][p][k]) begin
        int id;
        bit before_reset;
        id = ecc_queue[c][p][k].id;
        before_reset = ecc_queue[c][p][k].issued < pclk_reset_time[c];
        if (ecc_queue[c][p][k].due > pclk_edge[c]) continue;
        if (!before_reset && requests[id].hold_ecc[p]) continue;
        if (!before_reset && ecc_hold_channel[c] && requests[id].state == REQ_BUSY) continue;
        ready.push_back(k);
      end
      if (ready.size() > 0) begin
        int k;
        k = ready[$urandom_range(ready.size() - 1)];
        valid[p] = 1'b1;
        slot[p * 6 +: 6] = 6'(ecc_queue[c][p][k].slot);
        ok[p] = ecc_queue[c][p][k].ok;
        ecc_drive_valid[c][p] = 1;
        ecc_drive_id[c][p] = ecc_queue[c][p][k].id;
        ecc_drive_ok[c][p] = ecc_queue[c][p][k].ok;
        ecc_queue[c][p].delete(k);
      end else if (spurious_pct > 0 && $urandom_range(99) < spurious_pct) begin
        int quiet;
        quiet = quiet_slot(c, p);
        if (quiet >= 0) begin
          valid[p] = 1'b1;
          slot[p * 6 +: 6] = 6'(quiet);
          ok[p] = 1'($urandom);
          spurious_sent++;
          rel_hold_until[c] = fclk_edge + STRAY_HOLD;
        end
      end
    end
    ecc_valid[c] = valid;
    ecc_slot[c] = slot;
    ecc_ok[c] = ok;
  endfunction

  for (genvar c = 0; c < 8; c++) begin : channel
    hbmc_tb_dram u_dram (
      .pclk(pclk[c]), .rst_n(rst_pclk_n[c]), .active(checks_on), .channel(c),
      .registers_lo({part_lo[c][5], part_lo[c][4], part_lo[c][3], part_lo[c][2], part_lo[c][1], part_lo[c][0]}),
      .registers_hi({part_hi[c][5], part_hi[c][4], part_hi[c][3], part_hi[c][2], part_hi[c][1], part_hi[c][0]}),
      .row_valid(row_valid[c]), .row_op(row_op[c]), .row_bank(row_bank[c]), .row_addr(row_addr[c]),
      .col_valid(col_valid[c]), .col_write(col_write[c]), .col_bank(col_bank[c]), .col_addr(col_addr[c]),
      .bank_open(dram_open[c]), .bank_row(dram_row[c]), .errors(dram_errors[c])
    );

    function automatic bit row_hit(int p, int id);
      logic [4:0] bank;
      bank = line_bank(requests[id].addr);
      return dram_open[c][p * 32 + bank] && dram_row[c][(p * 32 + bank) * 15 +: 15] == line_row(requests[id].addr);
    endfunction

    // Halves that may be in the command queue: 0 not yet, 1 perhaps, 2 surely.
    function automatic int visibility(int id, real issued);
      if (issued >= requests[id].visible_time) return 2;
      return issued >= pick_earliest(id) ? 1 : 0;
    endfunction

    // Move lines through the splitter model: one per cycle, once written and with room in each queue they name.
    function automatic void advance_splitter(real issued);
      while (pick_pointer[c] < pick_lines[c].size()) begin
        int id;
        int rank [2];
        bit room;
        real taken;
        id = pick_lines[c][pick_pointer[c]];
        if (issued < requests[id].grant_time + 3.0 * fclk_period + 3.0 * 1.25) break;
        room = 1;
        for (int p = 0; p < 2; p++) begin
          rank[p] = 0;
          if (!requests[id].mask[p]) continue;
          foreach (pick_queue[c][p][k]) begin
            if (pick_queue[c][p][k] != id) continue;
            if (k >= QUEUE_ENTRIES) room = 0;
            rank[p] = k;
            break;
          end
        end
        if (!room) begin
          pick_queue_full[c] = 1;
          break;
        end
        taken = pick_last_taken[c] + 1.25 > issued + 1.25 ? pick_last_taken[c] + 1.25 : issued + 1.25;
        pick_last_taken[c] = taken;

        // How soon a freed entry is refilled is not given, so a line that waited for room gets a margin.
        requests[id].visible_time = taken + (pick_queue_full[c] ? 10.0 : 2.5);
        if (requests[id].visible_time < pick_last_visible[c] + 1.25) begin
          requests[id].visible_time = pick_last_visible[c] + 1.25;
        end
        pick_last_visible[c] = requests[id].visible_time;
        pick_queue_full[c] = 0;
        pick_pointer[c]++;

        // note how many older entries a burst line finds as it enters its queue
        if (requests[id].burst >= 0) begin
          int b;
          b = requests[id].burst;
          if (rank[bursts[b].pc] > bursts[b].rank_peak) bursts[b].rank_peak = rank[bursts[b].pc];
          if (rank[bursts[b].pc] >= 8) bursts[b].deep_entries++;
        end
      end
    endfunction

    // Count the lines of each burst that are surely queued together, and the entries around them.
    function automatic void watch_bursts(int p, real issued);
      int queued [];
      int fill;
      queued = new[bursts.size()];
      fill = 0;
      foreach (pick_queue[c][p][k]) begin
        int id;
        int b;
        id = pick_queue[c][p][k];
        if (visibility(id, issued) < 2) break;
        fill++;
        b = requests[id].burst;
        if (b >= 0 && bursts[b].pc == p) queued[b]++;
      end
      for (int b = 0; b < bursts.size(); b++) begin
        if (queued[b] == 0) continue;
        if (queued[b] > bursts[b].queued_peak) bursts[b].queued_peak = queued[b];
        if (fill > bursts[b].fill_peak) bursts[b].fill_peak = fill;
      end
    endfunction

    // Each slot takes the oldest entry that may issue; it may stay idle only when no entry surely can.
    function automatic void check_pick();
      real issued;
      int at;
      issued = $realtime - 0.625;
      at = channel[c].u_dram.cycle + 1;
      advance_splitter(issued);
      for (int p = 0; p < 2; p++) begin
        bit prev_act;
        bit prev_every;
        bit prev_bank_row;
        logic [4:0] prev_rbank;
        logic [4:0] prev_cbank;
        logic [31:0] hit_banks;
        int column_allowed [$];
        logic [21:0] row_allowed [$];
        bit column_sure;
        bit row_sure;
        int age;
        int last_edge;
        int column_due;
        logic [21:0] row_due;
        column_allowed.delete();
        row_allowed.delete();
        if (burst_watch) watch_bursts(p, issued);

        // masks from the commands of the previous edge
        prev_rbank = prev_row_bank[c][p * 5 +: 5];
        prev_cbank = prev_col_bank[c][p * 5 +: 5];
        prev_act = prev_row_valid[c][p] && prev_row_op[c][p * 2 +: 2] == 2'd0;
        prev_bank_row = prev_row_valid[c][p] && prev_row_op[c][p * 2 +: 2] <= 2'd1;
        prev_every = prev_row_valid[c][p] && prev_row_op[c][p * 2 +: 2] >= 2'd2;

        age = pick_queue[c][p].size() == 0 ? 0 : int'((issued - pick_head_since[c][p]) / 1.25);
        if (channel[c].u_dram.awaiting_prea[p] || age >= int'(part_hi[c][5][23:16]) - 3
            || issued <= pick_hold_end[c][p]) begin
          pick_suspended[c]++;
          continue;
        end
        if (pick_first_checked[c] < 0) pick_first_checked[c] = pclk_edge[c];
        pick_checked[c]++;

        hit_banks = '0;
        foreach (pick_queue[c][p][k]) begin
          int id;
          id = pick_queue[c][p][k];
          if (visibility(id, issued) == 0) break;
          if (row_hit(p, id)) hit_banks[line_bank(requests[id].addr)] = 1'b1;
        end

        // column slot
        column_sure = 0;
        foreach (pick_queue[c][p][k]) begin
          int id;
          int seen;
          bit write;
          bit blocked;
          logic [4:0] bank;
          id = pick_queue[c][p][k];
          seen = visibility(id, issued);
          if (seen == 0 || (column_sure && requests[id].notice_edge != last_edge)) break;
          bank = line_bank(requests[id].addr);
          write = requests[id].write;
          if (!row_hit(p, id)) continue;
          if (prev_every || (prev_bank_row && prev_rbank == bank)) continue;
          if (prev_col_valid[c][p] && ({prev_cbank[4], prev_cbank[1:0]} == {bank[4], bank[1:0]}
                                        || prev_col_write[c][p] != write)) continue;
          if (!channel[c].u_dram.column_allowed(p, write, bank, at)) continue;
          blocked = 0;
          for (int j = 0; j < k; j++) begin
            if (requests[pick_queue[c][p][j]].addr[27:3] == requests[id].addr[27:3]
                && surely_before(pick_queue[c][p][j], id)) blocked = 1;
          end
          if (blocked) continue;
          column_allowed.push_back(id);

          // The order block of an entry behind a same-address half may outlast that half, so such an
          // entry is not required to issue. The first edge at which it is the oldest entry that may issue
          // is kept, and how late it issues after that edge is reported as a figure.
          if (seen == 2 && column_allowed.size() == 1 && requests[id].behind_same[p]
              && requests[id].order_due[p] < 0.0) begin
            requests[id].order_due[p] = issued;
          end
          if (seen == 2 && !column_sure && !requests[id].behind_same[p]) begin
            column_sure = 1;
            column_due = id;
            last_edge = requests[id].notice_edge;
          end
        end

        // row slot
        row_sure = 0;
        foreach (pick_queue[c][p][k]) begin
          int id;
          int seen;
          bit open;
          bit maybe;
          logic [4:0] bank;
          logic [14:0] row;
          id = pick_queue[c][p][k];
          seen = visibility(id, issued);
          if (seen == 0 || (row_sure && requests[id].notice_edge != last_edge)) break;
          bank = line_bank(requests[id].addr);
          row = line_row(requests[id].addr);
          open = dram_open[c][p * 32 + bank];
          if (open && dram_row[c][(p * 32 + bank) * 15 +: 15] == row) continue;
          if (col_valid[c][p] && col_bank[c][p * 5 +: 5] == bank) continue;
          if (prev_every || (prev_bank_row && prev_rbank == bank)) continue;
          if (prev_col_valid[c][p] && prev_cbank == bank) continue;
          if (open) begin
            if (!channel[c].u_dram.pre_allowed(p, bank, at)) continue;
            row_allowed.push_back({2'd1, bank, 15'd0});
            maybe = hit_banks[bank];
          end else begin
            if (prev_act || !channel[c].u_dram.act_allowed(p, bank, at)) continue;
            row_allowed.push_back({2'd0, bank, row});
            maybe = 0;
          end

          // the bank-group mask of a column command may or may not cover the row slot
          if (prev_col_valid[c][p] && {prev_cbank[4], prev_cbank[1:0]} == {bank[4], bank[1:0]}) maybe = 1;
          if (seen == 2 && !maybe && !row_sure) begin
            row_sure = 1;
            row_due = row_allowed[row_allowed.size() - 1];
            last_edge = requests[id].notice_edge;
          end
        end

        if (col_valid[c][p]) begin
          int id;
          bit found;
          id = slot_owner[c][tag_slot[c][p * 6 +: 6]];
          found = 0;
          foreach (column_allowed[k]) if (column_allowed[k] == id) found = 1;
          if (!found) begin
            report_error($sformatf("channel %0d pseudo-channel %0d column for %s, not the oldest entry that may issue",
                                   c, p, id >= 0 ? request_name(id) : "no line"));
          end
        end else if (column_sure) begin
          report_error($sformatf("channel %0d pseudo-channel %0d column slot idle while %s can issue", c, p,
                                 request_name(column_due)));
        end

        if (row_valid[c][p] && row_op[c][p * 2 +: 2] <= 2'd1) begin
          logic [21:0] command;
          bit found;
          command = {row_op[c][p * 2 +: 2], row_bank[c][p * 5 +: 5], 15'd0};
          if (row_op[c][p * 2 +: 2] == 2'd0) command[14:0] = row_addr[c][p * 15 +: 15];
          found = 0;
          foreach (row_allowed[k]) if (row_allowed[k] == command) found = 1;
          if (!found) begin
            report_error($sformatf("channel %0d pseudo-channel %0d %s bank %0d row %0d serves no entry that may issue",
                                   c, p, command[21:20] == 2'd0 ? "ACT" : "PRE", command[19:15], command[14:0]));
          end
        end else if (!row_valid[c][p] && row_sure) begin
          report_error($sformatf("channel %0d pseudo-channel %0d row slot idle while %s bank %0d row %0d can issue", c,
                                 p, row_due[21:20] == 2'd0 ? "ACT" : "PRE", row_due[19:15], row_due[14:0]));
        end
      end
    endfunction

    // Judge the column slot against the command queue model (Specification, Partition pipeline). A half written at
    // this edge as a row hit that the DRAM timers and the masks allow at the next edge is timed to its column
    // command. A row hit queued since an earlier edge and ready behind a column to another bank group in the same
    // direction must issue at this edge. Halves written at the previous edge are left out of that check, because
    // the Specification gives no edge for a new entry's ready bits.
    function automatic void judge_column_slot();
      int now;
      int at;
      now = pclk_edge[c];
      at = channel[c].u_dram.cycle + 1;
      if (!rst_pclk_n[c] || timing_pending[c] != 0) return;
      for (int p = 0; p < 2; p++) begin
        int size;
        int ready;
        logic [4:0] previous_bank;
        logic [2:0] previous_group;
        bit previous_write;
        bit previous_every;
        size = command_entries[c][p].size();
        if (channel[c].u_dram.awaiting_prea[p] || size == 0) continue;

        // half written at this edge, a row hit that may issue at the next edge
        if (command_entries[c][p][size - 1].written == now && command_entries[c][p][size - 1].first) begin
          int id;
          logic [4:0] bank;
          logic [4:0] column_bank;
          bit masked;
          id = command_entries[c][p][size - 1].id;
          bank = line_bank(requests[id].addr);
          column_bank = col_bank[c][p * 5 +: 5];
          masked = row_valid[c][p] && (row_op[c][p * 2 +: 2] >= 2'd2 || row_bank[c][p * 5 +: 5] == bank);
          if (col_valid[c][p] && ({column_bank[4], column_bank[1:0]} == {bank[4], bank[1:0]}
                                  || col_write[c][p] != requests[id].write || channel[c].u_dram.t_ccd_s > 1)) begin
            masked = 1;
          end
          if (row_hit(p, id) && !masked && channel[c].u_dram.column_allowed(p, requests[id].write, bank, at + 1)) begin
            command_entries[c][p][size - 1].timed = 1;
          end
        end

        // age hold, counted from the oldest entry's write and so never later than the partition's own count
        if (now - command_entries[c][p][0].written >= int'(part_lo[c][5][23:16]) - 3) hold_until[c][p] = now + 2;
        if (now <= hold_until[c][p] || !prev_col_valid[c][p]) continue;

        // oldest resident row hit ready behind the column of the previous edge
        previous_bank = prev_col_bank[c][p * 5 +: 5];
        previous_group = {previous_bank[4], previous_bank[1:0]};
        previous_write = prev_col_write[c][p];
        previous_every = prev_row_valid[c][p] && prev_row_op[c][p * 2 +: 2] >= 2'd2;
        if (previous_every) continue;
        ready = -1;
        for (int k = 0; k < size && ready < 0; k++) begin
          int id;
          logic [4:0] bank;
          bit ordered;
          id = command_entries[c][p][k].id;
          if (id < 0 || command_entries[c][p][k].written > now - 2) continue;
          bank = line_bank(requests[id].addr);
          if (requests[id].write != previous_write || {bank[4], bank[1:0]} == previous_group) continue;
          if (!row_hit(p, id)) continue;
          if (prev_row_valid[c][p] && prev_row_bank[c][p * 5 +: 5] == bank) continue;
          if (!channel[c].u_dram.column_allowed(p, previous_write, bank, at)) continue;

          // an entry behind an older one to the same address waits for it
          ordered = 0;
          for (int j = 0; j < k; j++) begin
            int older;
            older = command_entries[c][p][j].id;
            if (older >= 0 && requests[older].addr[27:3] == requests[id].addr[27:3]) ordered = 1;
          end
          if (!ordered) ready = k;
        end
        if (ready < 0) continue;
        pairs_ready++;
        if (col_valid[c][p]) begin
          pairs_followed++;
        end else begin
          if (command_entries[c][p][ready].doubt_edge < 0) command_entries[c][p][ready].doubt_edge = now;
          command_entries[c][p][ready].doubts++;
        end
      end
    endfunction

    // A register write that completes after a pclk reset and before its PREA is in force for every command,
    // because no command has yet started a timer on the old value. A change of RECOVERY itself still settles
    // slowly, since which value the wait uses is not given.
    function automatic void settle_in_recovery();
      if (!rst_pclk_n[c] || timing_pending[c] == 0 || timing_settle_at[c].size() != timing_pending[c]) return;
      if (!channel[c].u_dram.awaiting_prea[0] || !channel[c].u_dram.awaiting_prea[1]) return;
      if (part_lo[c][4][31:16] != part_hi[c][4][31:16]) return;
      timing_settle_at[c].delete();
      timing_pending[c] = 0;
      part_lo[c] = part_reg[c];
      part_hi[c] = part_reg[c];
    endfunction

    always @(posedge pclk[c]) sample_pclk(c);

    always @(negedge pclk[c]) begin
      drive_ecc(c);
      settle_in_recovery();
      if (checks_on && pick_model_on[c] && rst_pclk_n[c] && timing_pending[c] == 0 && !part_hi[c][0][1]) check_pick();
      if (checks_on) judge_column_slot();
      prev_row_valid[c] = row_valid[c];
      prev_row_op[c] = row_op[c];
      prev_row_bank[c] = row_bank[c];
      prev_col_valid[c] = col_valid[c];
      prev_col_write[c] = col_write[c];
      prev_col_bank[c] = col_bank[c];
    end
  end

  // progress report
  function automatic void progress(string message);
    $display("[%0.1f ns, fclk %0d] %s", $realtime, fclk_edge, message);
  endfunction

  task automatic wait_fclk(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  // timing parameters while a change may or may not have reached the partition
  function automatic void timing_change_begin(int c, logic [31:0] next [6]);
    timing_pending[c]++;
    for (int r = 0; r < 6; r++) begin
      part_lo[c][r] = merge_register(r, part_lo[c][r], next[r], 0);
      part_hi[c][r] = merge_register(r, part_hi[c][r], next[r], 1);
    end
  endfunction

  function automatic void timing_change_settle(int c);
    timing_settle_at[c].push_back(pclk_edge[c] + 300);
  endfunction

  function automatic void settle_timing(int c);
    while (timing_settle_at[c].size() > 0 && timing_settle_at[c][0] <= pclk_edge[c]) begin
      void'(timing_settle_at[c].pop_front());
      timing_pending[c]--;
      if (timing_pending[c] == 0) begin
        part_lo[c] = part_reg[c];
        part_hi[c] = part_reg[c];
      end
    end
  endfunction

  function automatic void apply_deferred_states();
    if (fclk_edge == top_enable_at) begin
      top_enable_state = top_enable_next ? YES : NO;
      update_all_channel_states();
    end
    for (int c = 0; c < 8; c++) begin
      if (fclk_edge == part_enable_at[c]) begin
        part_enable_state[c] = part_enable_next[c] ? YES : NO;
        update_channel_state(c);
      end
      if (fclk_edge == pclk_reset_at[c] && !rst_pclk_n[c]) begin
        pclk_reset_state[c] = YES;
        update_channel_state(c);
      end
    end
  endfunction

  // register model around a ring write
  function automatic void begin_write(int hop, logic [11:0] register, logic [31:0] value);
    change_t change;
    change.start = $realtime;
    change.done = 1.0e12;
    if (hop == 0) begin
      if (register == TOP_CTRL) begin
        top_enable_state = UNSURE;
        top_enable_target = value[0];
        update_all_channel_states();
      end
      if (register == TOP_REGION_BASE) begin
        change.old_value = top_reg[1];
        change.new_value = value & TOP_MASK[1];
        region_changes.push_back(change);
      end
      if (register == TOP_CHAN_FOLD) begin
        change.old_value = top_reg[2];
        change.new_value = value & TOP_MASK[2];
        fold_changes.push_back(change);
      end
    end else if (hop <= 8 && register <= PART_REFRESH) begin
      logic [31:0] next [6];
      int c;
      c = hop - 1;
      next = part_reg[c];
      next[register] = value & PART_MASK[register];
      if (register == PART_CTRL) begin
        part_enable_state[c] = UNSURE;
        update_channel_state(c);
      end
      timing_change_begin(c, next);
    end
  endfunction

  function automatic void end_write(int hop, logic [11:0] register, logic [31:0] value);
    if (hop == 0 && register <= TOP_DRAIN_CYCLES) begin
      top_reg[register] = value & TOP_MASK[register];
      if (register == TOP_REGION_BASE) region_changes[region_changes.size() - 1].done = $realtime + 2.0 * fclk_period;
      if (register == TOP_CHAN_FOLD) fold_changes[fold_changes.size() - 1].done = $realtime + 2.0 * fclk_period;
      if (register == TOP_RETRY_LIMIT) retry_limit = value[1:0];
      if (register == TOP_CTRL) begin
        top_enable_at = fclk_edge + 4;
        top_enable_next = value[0];
      end
    end else if (hop >= 1 && hop <= 8 && register <= PART_REFRESH) begin
      int c;
      c = hop - 1;
      part_reg[c][register] = value & PART_MASK[register];
      if (register == PART_CTRL) begin
        part_enable_at[c] = fclk_edge + 8;
        part_enable_next[c] = value[0];
      end
      timing_change_settle(c);
    end
  endfunction

  // ring accesses, served one at a time by one process
  typedef struct {
    bit          write;
    int          hop;
    logic [11:0] register;
    logic [31:0] data;
    bit          modeled;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_posted = 0;
  int ring_served = 0;
  logic [31:0] ring_read_data = '0;
  int ring_result = 0;

  initial begin
    forever begin
      ring_request_t request;
      logic [31:0] data;
      int result;
      int latency;
      wait (ring_requests.size() > 0);
      request = ring_requests.pop_front();
      if (request.modeled && request.write) begin_write(request.hop, request.register, request.data);
      u_ring.access(request.write, request.hop, request.register, request.data, 100, data, result, latency);
      if (request.modeled && request.write && result == 0) end_write(request.hop, request.register, request.data);
      ring_read_data = data;
      ring_result = result;
      ring_served++;
    end
  end

  task automatic ring_access(bit write, int hop, logic [11:0] register, logic [31:0] data, bit modeled,
                             output logic [31:0] read_data, output int result);
    ring_request_t request;
    int ticket;
    request.write = write;
    request.hop = hop;
    request.register = register;
    request.data = data;
    request.modeled = modeled;
    ring_requests.push_back(request);
    ring_posted++;
    ticket = ring_posted;
    wait (ring_served >= ticket);
    read_data = ring_read_data;
    result = ring_result;
  endtask

  task automatic ring_write(int hop, logic [11:0] register, logic [31:0] value);
    logic [31:0] ignored;
    int result;
    ring_access(1, hop, register, value, 1, ignored, result);
  endtask

  task automatic ring_read(int hop, logic [11:0] register, output logic [31:0] value);
    int result;
    ring_access(0, hop, register, 32'd0, 0, value, result);
    if (result != 0) report_error($sformatf("ring read hop %0d register %03h not completed", hop, register));
  endtask

  task automatic ring_check(int hop, logic [11:0] register, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    ring_read(hop, register, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("ring read hop %0d register %03h gave %h, expected %h under mask %h", hop, register, value,
                             expected, mask));
    end
  endtask

  // Poll the top STATUS until the channels are open and not draining.
  task automatic wait_open(logic [7:0] channels);
    logic [31:0] status;
    for (int tries = 0; tries < 60; tries++) begin
      ring_read(0, TOP_STATUS, status);
      if ((status[7:0] & channels) == channels && (status[15:8] & channels) == 8'd0) begin
        for (int c = 0; c < 8; c++) begin
          if (!channels[c]) continue;
          drain_state[c] = NO;
          if (rst_pclk_n[c]) pclk_reset_state[c] = NO;
          update_channel_state(c);
        end
        return;
      end
    end
    report_error($sformatf("channels %b still not open, STATUS %h", channels, status));
  endtask

  // resets
  function automatic void fclk_reset_event();
    change_t change;
    fclk_resets++;
    for (int i = 0; i < 8; i++) begin
      foreach (pending[i][k]) begin
        requests[pending[i][k]].state = REQ_LOST;
        live_count--;
      end
      pending[i].delete();
    end
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 64; s++) begin
        int id;
        id = slot_owner[c][s];
        stale_owner[c][s] = id;
        if (id >= 0) begin
          requests[id].state = REQ_LOST;
          live_count--;
        end
        slot_owner[c][s] = -1;
      end
      busy_count[c] = 0;
      rel_stalled[c] = 0;
      drain_state[c] = UNSURE;
      pick_stop(c, "fclk reset");
    end
    address_lines.delete();

    // top registers return to their defaults
    change.start = $realtime;
    change.done = $realtime;
    change.old_value = top_reg[1];
    change.new_value = TOP_DEFAULT[1];
    region_changes.push_back(change);
    change.old_value = top_reg[2];
    change.new_value = TOP_DEFAULT[2];
    fold_changes.push_back(change);
    for (int r = 0; r < 6; r++) top_reg[r] = TOP_DEFAULT[r];
    retry_limit = int'(TOP_DEFAULT[3]);
    top_enable_state = NO;
    update_all_channel_states();
  endfunction

  task automatic fclk_reset(int hold_cycles, real offset);
    @(posedge fclk);
    #(offset);
    rst_fclk_n = 1'b0;
    fclk_reset_event();
    repeat (hold_cycles) @(posedge fclk);
    #(offset);
    rst_fclk_n = 1'b1;

    // the reset ends at the second edge after the pin rises
    repeat (2) @(posedge fclk);
  endtask

  function automatic void pclk_reset_event(int c);
    pclk_reset_time[c] = $realtime;
    pick_stop(c, "pclk reset");
    order_forget(c);

    // the data path returns what it holds for the channel at once
    for (int p = 0; p < 2; p++) begin
      foreach (ecc_queue[c][p][k]) ecc_queue[c][p][k].due = pclk_edge[c];
    end
    for (int s = 0; s < 64; s++) begin
      int id;
      id = slot_owner[c][s];
      if (id < 0) continue;
      requests[id].pclk_hit = 1;
      requests[id].pclk_hit_time = $realtime;
    end
    pclk_reset_state[c] = UNSURE;
    part_enable_state[c] = UNSURE;
    update_channel_state(c);
    for (int r = 0; r < 6; r++) part_reg[c][r] = PART_DEFAULT[r];
    timing_change_begin(c, PART_DEFAULT);
  endfunction

  int busy_at_reset [$];
  int pclk_reset_edge = 0;
  int pclk_reset_end_edge = 0;

  task automatic pclk_reset(int c, int hold_cycles);
    busy_at_reset.delete();
    pclk_reset_edge = fclk_edge;
    for (int s = 0; s < 64; s++) if (slot_owner[c][s] >= 0) busy_at_reset.push_back(slot_owner[c][s]);
    rst_pclk_n[c] = 1'b0;
    pclk_reset_event(c);
    pclk_reset_at[c] = fclk_edge + 6;
    part_enable_at[c] = fclk_edge + 6;
    part_enable_next[c] = 0;
    repeat (hold_cycles) @(posedge pclk[c]);

    // with the release ready high, busy slots come back during a long enough reset
    if (rel_ready_pct[c] == 100 && hold_cycles * 1.25 > (busy_at_reset.size() + 16) * fclk_period) begin
      int still_busy;
      still_busy = 0;
      foreach (busy_at_reset[k]) if (requests[busy_at_reset[k]].state == REQ_BUSY) still_busy++;
      if (still_busy != 0) begin
        report_error($sformatf("%0d of %0d busy slots of channel %0d not released when its pclk reset ends", still_busy,
                               busy_at_reset.size(), c));
      end
    end
    @(negedge pclk[c]);
    rst_pclk_n[c] = 1'b1;
    pclk_reset_end[c] = $realtime;
    pclk_reset_end_edge = fclk_edge;
    pclk_reset_state[c] = UNSURE;
    drain_state[c] = UNSURE;
    update_channel_state(c);
    timing_change_settle(c);

    // the reset ends at the second edge after the pin rises
    repeat (2) @(posedge pclk[c]);
  endtask

  // directed lines
  function automatic void directed_line(int port, int label, logic [57:0] addr, logic write, logic [1:0] mask,
                                        int fail0, int fail1, bit hold0, bit hold1);
    spec_t spec;
    spec = plain_spec(addr, write, mask);
    spec.fail_plan[0] = fail0;
    spec.fail_plan[1] = fail1;
    spec.hold_ecc[0] = hold0;
    spec.hold_ecc[1] = hold1;
    spec.label = label;
    directed[port].push_back(spec);
  endfunction

  function automatic logic [57:0] address_in(int chan, logic [4:0] bank, logic [14:0] row, logic [4:0] column);
    return line_address(top_reg[1][29:0], chan, bank, row, column, top_reg[2][4:0]);
  endfunction

  task automatic wait_label_state(int label, int state, int timeout, output int id);
    id = -1;
    for (int k = 0; k < timeout; k++) begin
      if (label_id.exists(label) && requests[label_id[label]].state >= state) begin
        id = label_id[label];
        return;
      end
      @(posedge fclk);
    end
    report_error($sformatf("line %0d did not reach state %0d within %0d cycles", label, state, timeout));
  endtask

  task automatic wait_ports_quiet(logic [7:0] ports, int timeout);
    for (int k = 0; k < timeout; k++) begin
      bit quiet;
      quiet = 1;
      for (int i = 0; i < 8; i++) begin
        if (ports[i] && (offer_valid[i] || pending[i].size() != 0 || directed[i].size() != 0)) quiet = 0;
      end
      if (quiet) return;
      @(posedge fclk);
    end
    report_error($sformatf("ports %b still busy after %0d cycles", ports, timeout));
  endtask

  function automatic void traffic(logic [7:0] ports, int mode, logic [7:0] channels, int idle);
    for (int i = 0; i < 8; i++) begin
      if (!ports[i]) continue;
      gen_mode[i] = mode;
      gen_channels[i] = channels;
      idle_pct[i] = idle;
    end
  endfunction

  // Stop traffic, let every line come back and give the verdict.
  task automatic finish_run();
    int waited;
    progress("draining");
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    for (int c = 0; c < 8; c++) begin
      rel_ready_pct[c] = 100;
      ecc_hold_channel[c] = 0;
    end
    spurious_pct = 0;
    for (int id = 0; id < request_count; id++) begin
      requests[id].hold_ecc[0] = 0;
      requests[id].hold_ecc[1] = 0;
    end
    waited = 0;
    while (waited < 6000) begin
      bit busy;
      busy = live_count != 0;
      for (int i = 0; i < 8; i++) if (offer_valid[i] || directed[i].size() != 0) busy = 1;
      for (int c = 0; c < 8; c++) if (ecc_queue[c][0].size() != 0 || ecc_queue[c][1].size() != 0) busy = 1;
      if (!busy) break;
      @(posedge fclk);
      waited++;
    end
    if (waited >= 6000) begin
      int shown;
      shown = 0;
      report_error($sformatf("%0d accepted requests never released", live_count));
      for (int id = 0; id < request_count && shown < 8; id++) begin
        if (requests[id].state == REQ_WAITING || requests[id].state == REQ_BUSY) begin
          $display("  stuck: %s state %0d issues %0d/%0d outstanding %0d/%0d", request_name(id), requests[id].state,
                   requests[id].issues[0], requests[id].issues[1], requests[id].outstanding[0],
                   requests[id].outstanding[1]);
          shown++;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (pending[i].size() != 0) report_error($sformatf("port %0d has requests without a notice", i));
    end
    $display("summary: %0d accepted, %0d notices, released ok %0d poisoned %0d error %0d aborted %0d", accepted,
             notices, status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("summary: %0d replays, %0d spurious ECC statuses, %0d refreshes, %0d fclk resets", replays, spurious_sent,
             dram_refreshes.sum(), fclk_resets);
    if (pick_checked.sum() > 0) begin
      $display("summary: pick model checked %0d pseudo-channel cycles, skipped %0d under an age hold",
               pick_checked.sum(), pick_suspended.sum());
      $display("summary: fastest column %0.2f ns after the input queue write", pick_fastest);
    end
    if (order_pairs[0][0] + order_pairs[0][1] + order_pairs[1][0] + order_pairs[1][1] > 0) begin
      $display("summary: same-address order checked for %0d RD behind RD, %0d WR behind RD, %0d RD behind WR, %0d %s",
               order_pairs[0][0], order_pairs[0][1], order_pairs[1][0], order_pairs[1][1],
               $sformatf("WR behind WR, chains up to %0d, %0d pairs of open grant order", order_chain_peak,
                         order_unsure));
    end
    if (pick_order_late > 0) begin
      $display("summary: an entry behind a same-address half issued up to %0d cycles after it could",
               pick_order_late);
    end
    if (rotation_checked > 0) $display("summary: %0d round-robin windows checked", rotation_checked);
    if (latency_checked > 0) begin
      string counts;
      counts = "";
      foreach (latency_edges_seen[edges]) counts = {counts, $sformatf(" %0d at %0d edges", latency_edges_seen[edges], edges)};
      $display("summary: release latency of %0d lines alone on their channel:%s", latency_checked, counts);
    end
    $display("summary: replay RDs on the address of their request, channels 0 to 7:%s",
             channel_counts(replay_reads));
    $display("summary: replays checked through their RD and release on channels 0 to 7:%s",
             channel_counts(replays_checked));
    if (replays_required) begin
      for (int c = 0; c < 8; c++) begin
        if (replays_checked[c] == 0) report_error($sformatf("no replay checked on channel %0d", c));
      end
    end
    summarize_latencies();
    print_result();
  endtask

  // fixed latencies: input queue write and command pick
  function automatic void summarize_latencies();
    int unseen;
    int timed;
    string pick_rule;
    unseen = 0;
    for (int id = 0; id < request_count; id++) begin
      if (requests[id].state != REQ_RELEASED || requests[id].status > STATUS_POISONED) continue;
      if (requests[id].queue_edge < 0) unseen++;
    end
    if (!probes_connected) begin
      $display("summary: input queue write and pick latency not measured, the partition probes are not connected");
      $display("summary: column commands after one in the same direction to another bank group: %0d %s, %0d %s",
               group_spacing[1], "on the next cycle", group_spacing[2] + group_spacing[3] + group_spacing[4], "later");
      if (back_to_back_required && group_spacing[1] == 0) begin
        report_error("no row hits to alternating bank groups issued on consecutive pclk cycles");
      end
      return;
    end
    if (unseen > 0) report_error($sformatf("%0d lines released ok or poisoned without an input queue write", unseen));
    timed = 0;
    foreach (pick_latency_count[edges]) timed += pick_latency_count[edges];

    $display("summary: input queue write %0d edges after acceptance (worst), %0d edges after grant (worst); %s%s",
             queue_worst_accept, queue_worst_grant, "granted at once:", edge_counts(queue_at_once));
    $display("summary: input queue write of %0d lines, edges after acceptance:%s; after the edge alloc_valid rose:%s",
             queue_lines, edge_counts(queue_after_accept), edge_counts(queue_after_grant));
    $display("summary: input queue also took %0d replay lines and %0d lines for a slot not busy", queue_replays,
             queue_strays);

    pick_rule = "pclk edges from the write of a half into its command queue as a row hit that the DRAM timers and";
    pick_rule = {pick_rule, " the masks allow at the next edge, to its column command"};
    $display("summary: pick latency, %s: %0d (worst) over %0d halves:%s", pick_rule, pick_latency_worst, timed,
             edge_counts(pick_latency_count));
    $display("summary: pick latency left out for %0d halves passed by another column command, %0d %s",
             pick_latency_passed, pick_latency_held, "with a row command to their bank, PREA or REF in between");
    $display("summary: column commands after one in the same direction to another bank group: %0d %s, %0d %s",
             group_spacing[1], "on the next cycle", group_spacing[2] + group_spacing[3] + group_spacing[4], "later");
    $display("summary: %0d resident row hits ready behind a column to another bank group: %0d %s, %0d %s, %0d %s",
             pairs_ready, pairs_followed, "with a column command at the next edge", pairs_held, "held by a refresh",
             pairs_flushed, "flushed");
    if (back_to_back_required && (group_spacing[1] == 0 || pairs_followed == 0)) begin
      report_error("no row hits to alternating bank groups issued on consecutive pclk cycles");
    end
  endfunction

  function automatic void print_result();
    $display("FIGURE cycles %0d", fclk_edge - run_start_edge);
    if (pick_used) $display("FIGURE pick_order_late_cycles %0d", pick_order_late);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // bring-up as a user would do it
  task automatic bring_up(logic [4:0] fold, logic [31:0] part_ctrl = 32'h3);
    logic [29:0] region;
    region = 30'($urandom_range(32'h3fff_ffff, 1));
    progress("enabling partitions and ports");
    for (int c = 0; c < 8; c++) ring_write(c + 1, PART_CTRL, part_ctrl);
    ring_write(0, TOP_REGION_BASE, {2'b00, region});
    ring_write(0, TOP_CHAN_FOLD, {27'd0, fold});
    ring_write(0, TOP_CTRL, 32'h1);
    wait_open(8'hff);
    progress($sformatf("ports open, region %h, fold %b", region, fold));
  endtask

  task automatic test_workload();
    real rate;
    int columns;
    int cycles;
    bring_up(5'd0);
    progress("sequential streams on all eight ports, one write chunk in four");
    for (int i = 0; i < 8; i++) stream_line[i] = 28'(i) << 10;
    traffic(8'hff, GEN_STREAM, 8'hff, 0);
    wait_fclk(400);
    measure_on = 1;
    wait_fclk(2000);
    measure_on = 0;
    columns = measure_columns.sum();
    cycles = measure_cycles.sum();
    rate = 100.0 * (columns / 2.0) / cycles;
    progress($sformatf("%0d column commands in %0d channel pclk cycles", columns, cycles));
    $display("FIGURE line_rate_pct %0.1f", rate);
  endtask

  task automatic test_random();
    bring_up(5'($urandom_range(31, 1)));
    progress("uniform random lines, random release ready, 3% ECC failures");
    ecc_fail_pct = 3;
    ecc_latency_min = 2;
    ecc_latency_max = 40;
    gen_write_pct = 40;
    for (int c = 0; c < 8; c++) rel_ready_pct[c] = 60;
    traffic(8'hff, GEN_RANDOM, 8'hff, 25);
    wait_fclk(2000);
  endtask

  task automatic test_contention();
    int phase_first;
    int phase_last;
    bring_up(5'd0, 32'h1);
    pick_start(8'hff);
    contention_on = 1;
    for (int i = 0; i < 8; i++) gate_on_notice[i] = 1;

    // three ports on one channel at one edge
    progress("ports 0, 1 and 2 to channel 3 at the same edge");
    for (int k = 0; k < 8; k++) latency_count[k] = 0;
    phase_first = request_count;
    for (int round = 0; round < 30; round++) begin
      wait_ports_quiet(8'h07, 400);
      wait_fclk($urandom_range(12, 1));
      for (int i = 0; i < 3; i++) begin
        directed_line(i, 0, address_in(3, 5'($urandom), 15'($urandom), 5'($urandom)), 1'($urandom),
                      2'($urandom_range(3, 1)), 0, 0, 0, 0);
      end
    end
    wait_ports_quiet(8'h07, 400);
    progress($sformatf("notice latency 3, 4, 5, 6 and more: %0d %0d %0d %0d %0d", latency_count[3], latency_count[4],
                       latency_count[5], latency_count[6], latency_count[7]));
    phase_last = request_count;

    // every port on one channel, each channel in turn
    hot_banks = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7};
    hot_rows = '{15'd21};
    hot_columns = 32;
    for (int c = 0; c < 8; c++) begin
      progress($sformatf("all eight ports to channel %0d", c));
      traffic(8'hff, GEN_HOT, 8'b1 << c, 0);
      wait_fclk(c == 5 ? 800 : 150);
      traffic(8'hff, GEN_OFF, 8'hff, 0);
      wait_ports_quiet(8'hff, 2000);
    end

    // saturated ports: grants go round every port
    progress("every port saturating each channel in turn, round-robin order");
    for (int i = 0; i < 8; i++) gate_on_notice[i] = 0;
    rotation_on = 1;
    hot_banks = '{5'd0, 5'd1, 5'd2, 5'd3};
    hot_rows = '{15'd22};
    for (int c = 0; c < 8; c++) begin
      traffic(8'hff, GEN_HOT, 8'b1 << c, 0);
      wait_fclk(60);
      traffic(8'hff, GEN_OFF, 8'hff, 0);
      wait_ports_quiet(8'hff, 2000);
    end
    rotation_on = 0;
    for (int i = 0; i < 8; i++) gate_on_notice[i] = 1;

    // two channels shared by all ports
    progress("all eight ports to channels 0 and 1");
    traffic(8'hff, GEN_RANDOM, 8'b0000_0011, 10);
    wait_fclk(500);
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 2000);
    progress($sformatf("contention: %0d requests waited, worst wait %0d cycles after the first possible grant",
                       contended, worst_wait));
    progress($sformatf("contention: worst notice latency %0d cycles after acceptance", worst_latency));
    progress($sformatf("ports 0, 1 and 2 to channel 3 at one edge, input queue write, edges after acceptance:%s",
                       queue_counts(phase_first, phase_last)));

    same_address_bursts(8'b0010_0100, 16);
  endtask

  // Send bursts of reads and writes to one line from several ports while hot traffic to other rows and
  // banks keeps the command queues full. Bursts alternate between the channels and change pseudo-channel
  // every second burst.
  task automatic same_address_bursts(logic [7:0] channels, int count);
    int targets [$];
    int first;
    string names;
    names = "";
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      targets.push_back(c);
      names = {names, $sformatf(" %0d", c)};
    end
    progress($sformatf("bursts of 3 to 10 lines to one address from several ports, queues kept full, channels%s",
                       names));
    hot_banks = '{5'd0, 5'd5, 5'd10, 5'd15, 5'd16, 5'd21, 5'd26, 5'd31};
    hot_rows = '{15'd40, 15'd41};
    hot_columns = 32;
    gen_write_pct = 40;
    first = bursts.size();
    burst_watch = 1;
    traffic(8'hff, GEN_HOT, channels, 0);
    wait_fclk(150);

    for (int b = first; b < first + count; b++) begin
      burst_t burst;
      int senders [$];
      int ports;
      logic [4:0] bank;
      burst = '{default: 0};
      burst.chan = targets[b % targets.size()];
      burst.pc = (b / targets.size()) % 2;
      bank = b % 3 == 0 ? 5'($urandom) : hot_banks[$urandom_range(hot_banks.size() - 1)];
      burst.addr = address_in(burst.chan, bank, 15'(300 + b), 5'($urandom));
      burst.lines = $urandom_range(10, 3);
      bursts.push_back(burst);

      // spread the lines over three to six ports, each sending its share back to back
      for (int i = 0; i < 8; i++) senders.push_back(i);
      senders.shuffle();
      ports = $urandom_range(6, 3);
      for (int k = 0; k < burst.lines; k++) begin
        spec_t spec;
        spec = plain_spec(burst.addr, 1'($urandom), $urandom_range(1) ? 2'b11 : 2'(1 << burst.pc));
        spec.burst = b;
        directed[senders[k % ports]].push_back(spec);
      end

      // wait until every line of the burst is accepted
      for (int k = 0; k <= 2000; k++) begin
        bit sent;
        sent = 1;
        for (int i = 0; i < ports; i++) if (directed[senders[i]].size() != 0 || offer_valid[senders[i]]) sent = 0;
        if (sent) break;
        if (k == 2000) report_error($sformatf("burst %0d not accepted within 2000 cycles", b));
        wait_fclk(1);
      end
      wait_fclk($urandom_range(30, 5));
    end
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000 && live_count != 0; k++) wait_fclk(1);
    burst_watch = 0;
    report_bursts(first);
  endtask

  // Judge the phase as a whole, because how many lines of one burst meet in a queue depends on timing.
  function automatic void report_bursts(int first);
    string kind_names [4] = '{"RD>RD", "RD>WR", "WR>RD", "WR>WR"};
    int count;
    int together;
    int lines;
    int followers;
    int ordered;
    int timed;
    int deep;
    int pairs [4];
    bit model_off [8];
    string pair_counts;
    count = bursts.size() - first;
    together = 0;
    lines = 0;
    followers = 0;
    ordered = 0;
    timed = 0;
    deep = 0;
    pairs = '{0, 0, 0, 0};
    model_off = '{default: 0};
    for (int b = first; b < bursts.size(); b++) begin
      burst_t burst;
      string kinds;
      burst = bursts[b];
      kinds = "";
      for (int k = 0; k < 4; k++) begin
        if (burst.pairs[k] > 0) kinds = {kinds, " ", kind_names[k]};
        pairs[k] += burst.pairs[k];
      end
      progress({$sformatf("burst %0d: channel %0d pseudo-channel %0d, %0d lines, %0d queued at once among %0d entries, ",
                          b, burst.chan, burst.pc, burst.lines, burst.queued_peak, burst.fill_peak),
                $sformatf("up to %0d older entries ahead, %0d ordered, %0d timed,%s", burst.rank_peak, burst.ordered,
                          burst.measured, kinds)});
      if (burst.queued_peak >= 3) together++;
      lines += burst.lines;
      followers += burst.lines - 1;
      ordered += burst.ordered;
      timed += burst.measured;
      deep += burst.deep_entries;
      if (!pick_model_on[burst.chan]) model_off[burst.chan] = 1;
    end

    // totals over the phase
    pair_counts = "";
    for (int k = 0; k < 4; k++) pair_counts = {pair_counts, $sformatf(" %s %0d", kind_names[k], pairs[k])};
    progress({$sformatf("bursts: %0d of %0d with 3 or more lines queued at once, ", together, count),
              $sformatf("%0d of %0d followers ordered, %0d timed", ordered, followers, timed)});
    progress($sformatf("bursts: pairs%s, %0d of %0d lines behind 8 or more entries", pair_counts, deep, lines));

    // A phase that went wrong shows in its totals, for example bursts of two lines or queues left empty.
    for (int c = 0; c < 8; c++) begin
      if (model_off[c]) report_error($sformatf("pick model of channel %0d stopped before the bursts ended", c));
    end
    if (together * 2 < count) begin
      report_error($sformatf("only %0d of %0d bursts had 3 or more lines queued at once", together, count));
    end
    if (ordered * 2 < followers || ordered < 2 * count) begin
      report_error($sformatf("only %0d burst followers of %0d in %0d bursts were ordered behind their predecessor",
                             ordered, followers, count));
    end
    if (timed < count) report_error($sformatf("only %0d burst followers were timed by the pick model", timed));
    for (int k = 0; k < 4; k++) begin
      if (pairs[k] < 3) report_error($sformatf("bursts gave only %0d %s pairs", pairs[k], kind_names[k]));
    end
    if (deep * 2 < lines) begin
      report_error($sformatf("only %0d of %0d burst lines entered behind 8 or more entries", deep, lines));
    end
  endfunction

  task automatic test_pick();
    ring_write(0, TOP_DRAIN_CYCLES, 32'd16);
    for (int c = 0; c < 8; c++) ring_write(c + 1, PART_REFRESH, {8'd0, 8'd64, 4'd0, 12'd24});

    // Shorten T_RAS to one cycle past T_RCD, so that T_RTP and T_WR alone hold back the PRE after a column.
    for (int c = 0; c < 8; c++) begin
      ring_write(c + 1, PART_TIMING0, {2'd0, 6'(19 + 3 * c), 2'd0, 6'd13, 2'd0, 6'd12, 2'd0, 6'd12});
      ring_write(c + 1, PART_TIMING1, {2'd0, 6'd13, 2'd0, 6'd3, 2'd0, 6'd2, 2'd0, 6'(45 - 3 * c)});
    end
    bring_up(5'd0);
    back_to_back_required = 1;
    progress("row conflicts, bank-group turnarounds and frequent refresh on every channel");
    hot_banks = '{5'd0, 5'd4, 5'd1, 5'd5, 5'd16, 5'd2, 5'd3};
    hot_rows = '{15'd100, 15'd101};
    hot_columns = 4;
    gen_write_pct = 50;
    traffic(8'b1111_1100, GEN_HOT, 8'hff, 30);

    // oldest wants another row while younger lines hit the open one
    for (int rep = 0; rep < 20; rep++) begin
      logic [4:0] bank;
      bank = 5'(8 + rep % 8);
      directed_line(0, 0, address_in(0, bank, 15'd5, 5'd0), 0, 2'b11, 0, 0, 0, 0);
      directed_line(0, 0, address_in(0, bank, 15'd7, 5'd1), 0, 2'b11, 0, 0, 0, 0);
      directed_line(0, 0, address_in(0, bank, 15'd5, 5'd2), 0, 2'b11, 0, 0, 0, 0);
      directed_line(1, 0, address_in(0, bank, 15'd5, 5'd3), 1, 2'b11, 0, 0, 0, 0);
      directed_line(1, 0, address_in(0, bank, 15'd5, 5'd4), 0, 2'b01, 0, 0, 0, 0);
      wait_fclk($urandom_range(40, 10));
    end
    wait_fclk(200);

    // a column to a bank, then a miss to another row of it
    progress("PRE right behind RD and WR on every channel and pseudo-channel");
    for (int round = 0; round < 3; round++) begin
      logic [1:0] mask;
      mask = 2'(round + 1);
      for (int c = 0; c < 8; c++) begin
        logic [14:0] row;
        row = 15'(200 + 2 * round);
        directed_line(0, 0, address_in(c, 5'(8 + c), row, 5'd0), 1, mask, 0, 0, 0, 0);
        directed_line(0, 0, address_in(c, 5'(8 + c), row + 15'd1, 5'd1), 0, mask, 0, 0, 0, 0);
        directed_line(1, 0, address_in(c, 5'(24 + c), row, 5'd2), 0, mask, 0, 0, 0, 0);
        directed_line(1, 0, address_in(c, 5'(24 + c), row + 15'd1, 5'd3), 1, mask, 0, 0, 0, 0);
      end

      // These lines queue behind the hot traffic, which channel 0 serves slowest with T_WR at 45.
      wait_ports_quiet(8'h03, 6000);
      wait_fclk(100);
    end

    // commands straight after PREA: lines wait in the queue through RECOVERY
    progress("pclk reset of channel 2, lines queued before its PREA");
    @(negedge pclk[2]);
    pclk_reset(2, 8);
    ring_write(3, PART_CTRL, 32'h3);
    wait_open(8'b0000_0100);
    wait_fclk(700);

    crowded_refresh(8'b1000_0001, 1200);
  endtask

  // A T_REFI of 6 keeps the refresh deadline reachable. A due bank waits at most max(T_RAS, T_WR) + T_RP and
  // two row-slot cycles (PRE, REF) for each older due bank. With T_RAS and T_WR at 63 and T_RP at 48, at most
  // 28 banks are then due at once, their 54 row-slot cycles fit in the 63 that the deadline leaves, and a bank
  // waits at most 165 cycles, so T_RFC of 20 never holds back its next REF 192 cycles on. At 5, T_RP could be
  // about 24 at most, and a bank would seldom still wait when the bank 16 places on is refreshed.
  task automatic crowded_refresh(logic [7:0] channels, int cycles);
    int refresh_interval;
    int precharge;
    int refresh_cycle;
    int due_peak;
    int skip_peak;
    int refreshes;
    refresh_interval = 6;
    precharge = 48;
    refresh_cycle = 20;
    progress($sformatf("many banks due at once: T_REFI %0d, T_RAS and T_WR 63, T_RP %0d, channels %b",
                       refresh_interval, precharge, channels));
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);

    // program with refresh off, then set REFRESH_EN so that the turn starts at bank 0
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      ring_write(c + 1, PART_CTRL, 32'h1);
      ring_write(c + 1, PART_TIMING0, {2'd0, 6'd4, 2'd0, 6'd63, 2'd0, 6'(precharge), 2'd0, 6'd12});
      ring_write(c + 1, PART_TIMING1, {2'd0, 6'd13, 2'd0, 6'd3, 2'd0, 6'd2, 2'd0, 6'd63});
      ring_write(c + 1, PART_TIMING3, {16'd400, 8'(refresh_cycle), 2'd0, 6'd4});
      ring_write(c + 1, PART_REFRESH, {8'd0, 8'd64, 4'd0, 12'(refresh_interval)});
    end
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      turn_restart(c);
      turn_refreshes[c] = '{0, 0};
      turn_due_peak[c] = '{0, 0};
      turn_skip_peak[c] = '{0, 0};
      turn_far[c] = '{0, 0};
      turn_gap_peak[c] = '{0, 0};
      turn_watch[c] = 1;
    end
    for (int c = 0; c < 8; c++) if (channels[c]) ring_write(c + 1, PART_CTRL, 32'h3);

    // Rows stay open in every bank with bg 0, 1 or 3. Banks with bg 2 see no traffic, so they are closed
    // when they fall due, 16 to 23 places down the turn from the banks with bg 0.
    hot_banks.delete();
    for (int b = 0; b < 32; b++) if (b % 4 != 2) hot_banks.push_back(5'(b));
    hot_rows = '{15'd60};
    hot_columns = 32;
    gen_write_pct = 80;
    traffic(8'hff, GEN_HOT, channels, 0);
    wait_fclk(cycles);
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);

    // judge the phase as a whole
    due_peak = 0;
    skip_peak = 0;
    refreshes = 0;
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      turn_watch[c] = 0;
      for (int p = 0; p < 2; p++) begin
        progress($sformatf("channel %0d pseudo-channel %0d: %0d REF, %0d of them 16 or more places down the turn, %s",
                           c, p, turn_refreshes[c][p], turn_far[c][p],
                           $sformatf("up to %0d due at once and %0d places down, %0d cycles between REF of a bank",
                                     turn_due_peak[c][p], turn_skip_peak[c][p], turn_gap_peak[c][p])));
        refreshes += turn_refreshes[c][p];
        if (turn_due_peak[c][p] > due_peak) due_peak = turn_due_peak[c][p];
        if (turn_skip_peak[c][p] > skip_peak) skip_peak = turn_skip_peak[c][p];
      end
    end
    progress($sformatf("refresh turn: %0d REF, up to %0d banks due at once, refreshed bank up to %0d places down",
                       refreshes, due_peak, skip_peak));
    if (due_peak < 10) report_error($sformatf("never more than %0d banks due at once, 10 wanted", due_peak));
    if (skip_peak < 16) begin
      report_error($sformatf("no bank refreshed 16 or more places down the turn from the oldest due one, at most %0d",
                             skip_peak));
    end
  endtask

  task automatic test_full();
    int granted_before;
    int others;
    int peak [2];
    logic [31:0] status;
    ring_write(2, PART_TIMING0, {2'b0, 6'd4, 2'b0, 6'd63, 2'b0, 6'd40, 2'b0, 6'd40});
    ring_write(2, PART_TIMING1, {2'b0, 6'd63, 2'b0, 6'd30, 2'b0, 6'd20, 2'b0, 6'd16});
    bring_up(5'd0);

    // slot pool
    progress("release ready of channel 6 held low until its 64 slots are busy");
    rel_ready_pct[6] = 0;
    traffic(8'h0f, GEN_RANDOM, 8'b0100_0000, 0);
    traffic(8'hf0, GEN_RANDOM, 8'b1011_1101, 20);
    for (int k = 0; k < 3000 && busy_count[6] < 64; k++) wait_fclk(1);
    if (busy_count[6] != 64) report_error($sformatf("channel 6 reached only %0d busy slots", busy_count[6]));
    granted_before = notices_per_channel[6];
    others = notices - granted_before;
    wait_fclk(400);
    if (notices_per_channel[6] != granted_before) report_error("channel 6 granted with every slot busy");
    if (notices - notices_per_channel[6] <= others) report_error("other channels stalled behind the full channel");
    for (int s = 0; s < 64; s++) begin
      int id;
      id = slot_owner[6][s];
      if (id >= 0 && requests[id].complete_time < 0.0) begin
        report_error($sformatf("%s not complete after 400 cycles with its release held", request_name(id)));
      end
    end
    // the 64 complete lines leave back to back once ready rises
    rel_run_peak[6] = 0;
    rel_ready_pct[6] = 100;
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    for (int k = 0; k < 400 && (rel_run_peak[6] == 0 || rel_run[6] != 0); k++) wait_fclk(1);
    progress($sformatf("channel 6 released up to %0d lines on consecutive edges", rel_run_peak[6]));
    if (rel_run_peak[6] < 64) begin
      report_error($sformatf("channel 6 released its 64 waiting lines in runs of %0d at most", rel_run_peak[6]));
    end
    wait_ports_quiet(8'hff, 3000);

    // input queue: slow timings, row misses and replays on channel 1
    progress("channel 1 with slow timings, row misses and 20% ECC failures");
    hot_banks = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd8, 5'd9};
    hot_rows = '{15'd1, 15'd2, 15'd3, 15'd4, 15'd5, 15'd6, 15'd7, 15'd8};
    hot_columns = 32;
    gen_write_pct = 30;
    ecc_fail_pct = 20;
    traffic(8'hff, GEN_HOT, 8'b0000_0010, 0);
    peak[0] = 0;
    peak[1] = 0;
    for (int k = 0; k < 12; k++) begin
      wait_fclk(100);
      ring_read(2, PART_STATUS, status);
      if (status[5:0] > peak[0]) peak[0] = status[5:0];
      if (status[13:8] > peak[1]) peak[1] = status[13:8];
    end
    ecc_fail_pct = 0;
    progress($sformatf("channel 1 queues peaked at %0d and %0d entries, %0d busy slots now", peak[0], peak[1],
                       busy_count[1]));
  endtask

  // Write two lines of every channel, then read each back with one failed half: the first line with both
  // halves, failing on half c % 2, the second with the other half alone. Background traffic only reads, and
  // every write of a channel is granted before its reads, so nothing may cancel the replays.
  task automatic replays_on_every_channel();
    int id;
    int write_id;
    progress("one failed read half on each pseudo-channel of every channel, behind a write to the same line");
    gen_write_pct = 0;
    for (int k = 0; k <= 2000; k++) begin
      bit writes_waiting;
      writes_waiting = 0;
      for (int i = 0; i < 8; i++) begin
        if (offer_valid[i] && requests[offer_id[i]].write) writes_waiting = 1;
        foreach (pending[i][j]) if (requests[pending[i][j]].write) writes_waiting = 1;
      end
      if (!writes_waiting) break;
      if (k == 2000) report_error("background writes still waiting after 2000 cycles");
      wait_fclk(1);
    end

    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 2; k++) begin
        directed_line(c % 4, 300 + 4 * c + k, address_in(c, 5'(4 * k + c % 4), 15'(50 + c), 5'(k)), 1, 2'b11, 0, 0, 0,
                      0);
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 2; k++) begin
        int half;
        half = (c + k) % 2;
        directed_line(c % 4, 302 + 4 * c + k, address_in(c, 5'(4 * k + c % 4), 15'(50 + c), 5'(k)), 0,
                      k == 0 ? 2'b11 : 2'(1 << half), half == 0, half == 1, 0, 0);
      end
    end

    // each read passes on its replay and returns the data of the write before it
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 2; k++) begin
        int half;
        half = (c + k) % 2;
        wait_label_state(300 + 4 * c + k, REQ_RELEASED, 4000, write_id);
        wait_label_state(302 + 4 * c + k, REQ_RELEASED, 4000, id);
        if (id < 0 || write_id < 0) continue;
        if (requests[id].status != STATUS_OK || requests[id].issues[half] != 2
            || requests[id].issues[1 - half] != int'(requests[id].mask[1 - half])) begin
          report_error($sformatf("%s failing once on half %0d: status %0d after %0d and %0d reads", request_name(id),
                                 half, requests[id].status, requests[id].issues[0], requests[id].issues[1]));
        end
        if (requests[id].replay_reads[half] != 1 || requests[id].replay_reads[1 - half] != 0) begin
          report_error($sformatf("%s failing once on half %0d: %0d and %0d replay RDs on its address",
                                 request_name(id), half, requests[id].replay_reads[0], requests[id].replay_reads[1]));
        end
        for (int p = 0; p < 2; p++) begin
          if (requests[id].mask[p] && requests[id].version[p] != requests[write_id].notice_edge) begin
            report_error($sformatf("%s half %0d read the data of grant %0d, the write before it was grant %0d",
                                   request_name(id), p, requests[id].version[p], requests[write_id].notice_edge));
          end
        end
      end
    end
    progress({"replays checked on channels 0 to 7:", channel_counts(replays_checked)});
    gen_write_pct = 40;
  endtask

  // Credit audit
  // With a channel's pclk held, its input queue is not read and no credit comes back, so the crossbar grants the
  // channel as many lines as the queue holds and no more: the credit starts at 32, the queue's depth, and each line
  // spends one (Specification, Crossbar and credits). A credit lost to a replay, a cancel or a pclk reset shows as
  // fewer grants, a credit too many as a 33rd. Channel c's lines come from port c.
  task automatic credit_audit(logic [7:0] channels, string after);
    int notices_before [8];
    int seen [8];
    int quiet;
    progress($sformatf("queue credit of channels %b after %s, with their pclk held", channels, after));
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000; k++) begin
      bit busy;
      busy = 0;
      for (int c = 0; c < 8; c++) if (channels[c] && busy_count[c] != 0) busy = 1;
      if (!busy) break;
      wait_fclk(1);
    end
    wait_fclk(20);
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      if (chan_state[c] != YES) report_error($sformatf("channel %0d not open for its credit audit", c));
      pick_stop(c, "credit audit");
      pclk_hold[c] = 1;
    end
    wait_fclk(4);
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      notices_before[c] = notices_per_channel[c];
      seen[c] = notices_before[c];
      for (int k = 0; k < 33; k++) begin
        directed_line(c, 0, address_in(c, 5'($urandom), 15'($urandom), 5'($urandom)), 1'($urandom),
                      2'($urandom_range(3, 1)), 0, 0, 0, 0);
      end
    end

    // the grants end when the credit is spent; the 33rd line of each channel waits in its port
    quiet = 0;
    for (int k = 0; k < 800 && quiet < 60; k++) begin
      bit changed;
      changed = 0;
      for (int c = 0; c < 8; c++) begin
        if (channels[c] && notices_per_channel[c] != seen[c]) begin
          seen[c] = notices_per_channel[c];
          changed = 1;
        end
      end
      quiet = changed ? 0 : quiet + 1;
      wait_fclk(1);
    end
    for (int c = 0; c < 8; c++) begin
      if (channels[c] && seen[c] - notices_before[c] != 32) begin
        report_error($sformatf("channel %0d granted %0d lines with its pclk held, its input queue holds 32", c,
                               seen[c] - notices_before[c]));
      end
    end
    for (int c = 0; c < 8; c++) pclk_hold[c] = 0;
    wait_ports_quiet(8'hff, 3000);
  endtask

  task automatic test_ecc();
    int id;
    int write_id;
    int replayed;
    int poisoned;
    int limits [4] = '{2, 0, 3, 1};
    replays_required = 1;
    latency_check_on = 1;
    bring_up(5'd0);
    traffic(8'hf0, GEN_RANDOM, 8'hf0, 50);

    // replay that passes
    progress("read failing once on pseudo-channel 0");
    directed_line(0, 1, address_in(0, 5'd3, 15'd40, 5'd1), 0, 2'b11, 1, 0, 0, 0);
    wait_label_state(1, REQ_RELEASED, 3000, id);
    if (id >= 0 && (requests[id].status != STATUS_OK || requests[id].issues[0] != 2
                    || requests[id].issues[1] != 1)) begin
      report_error($sformatf("replayed read: status %0d after %0d and %0d reads", requests[id].status,
                             requests[id].issues[0], requests[id].issues[1]));
    end

    // retry limit
    foreach (limits[k]) begin
      int limit;
      limit = limits[k];
      progress($sformatf("read failing every time with RETRY_LIMIT %0d", limit));
      ring_write(0, TOP_RETRY_LIMIT, limit);
      directed_line(0, 10 + limit, address_in(0, 5'd6, 15'd41, 5'(limit)), 0, 2'b10, 0, 99, 0, 0);
      wait_label_state(10 + limit, REQ_RELEASED, 3000, id);
      if (id >= 0 && (requests[id].status != STATUS_POISONED || requests[id].issues[1] != limit + 1)) begin
        report_error($sformatf("retry limit %0d: status %0d after %0d reads", limit, requests[id].status,
                               requests[id].issues[1]));
      end
    end
    ring_write(0, TOP_RETRY_LIMIT, 2);

    // write granted between the read and its failure
    progress("read fails after a write to the same line was granted");
    directed_line(0, 20, address_in(1, 5'd9, 15'd42, 5'd2), 0, 2'b11, 1, 0, 1, 1);
    wait_label_state(20, REQ_BUSY, 2000, id);
    while (id >= 0 && (requests[id].issues[0] == 0 || requests[id].issues[1] == 0)) wait_fclk(1);
    directed_line(1, 21, address_in(1, 5'd9, 15'd42, 5'd2), 1, 2'b11, 0, 0, 0, 0);
    wait_label_state(21, REQ_BUSY, 2000, write_id);
    wait_fclk(20);
    if (id >= 0) begin
      requests[id].hold_ecc[0] = 0;
      requests[id].hold_ecc[1] = 0;
    end
    wait_label_state(20, REQ_RELEASED, 3000, id);
    if (id >= 0 && (requests[id].status != STATUS_POISONED || requests[id].issues[0] != 1)) begin
      report_error($sformatf("read behind a granted write: status %0d after %0d reads", requests[id].status,
                             requests[id].issues[0]));
    end
    wait_label_state(21, REQ_RELEASED, 3000, write_id);
    if (id >= 0 && write_id >= 0) begin
      progress($sformatf("read returned data of grant %0d, the write was grant %0d", requests[id].version[0],
                         requests[write_id].notice_edge));
    end

    // one half failed while the other is still out
    progress("one half failed, the other half held back");
    ring_write(0, TOP_RETRY_LIMIT, 0);
    directed_line(0, 30, address_in(2, 5'd12, 15'd43, 5'd3), 0, 2'b11, 1, 0, 0, 1);
    wait_label_state(30, REQ_BUSY, 2000, id);
    while (id >= 0 && (requests[id].issues[0] == 0 || requests[id].outstanding[0] != 0)) wait_fclk(1);
    wait_fclk(150);
    if (id >= 0 && requests[id].state == REQ_RELEASED) report_error("line released before its second half reported");
    if (id >= 0) requests[id].hold_ecc[1] = 0;
    wait_label_state(30, REQ_RELEASED, 3000, id);
    if (id >= 0 && requests[id].status != STATUS_POISONED) report_error("half-failed line not poisoned");
    ring_write(0, TOP_RETRY_LIMIT, 2);

    // replay racing a write grant to the same line
    progress("failure returned around the grant of a write to the same line");
    replayed = 0;
    poisoned = 0;
    for (int d = 0; d < 15; d++) begin
      logic [57:0] line;
      line = address_in(3, 5'(d), 15'd44, 5'd4);
      directed_line(2, 40 + d, line, 0, 2'b01, 1, 0, 1, 0);
      wait_label_state(40 + d, REQ_BUSY, 2000, id);
      while (id >= 0 && requests[id].issues[0] == 0) wait_fclk(1);
      wait_fclk(40);

      // offer the write 24 cycles in, return the failure 2d cycles in
      for (int step = 0; step < 32; step++) begin
        if (step == 2 * d && id >= 0) requests[id].hold_ecc[0] = 0;
        if (step == 24) directed_line(3, 60 + d, line, 1, 2'b01, 0, 0, 0, 0);
        wait_fclk(1);
      end
      wait_label_state(40 + d, REQ_RELEASED, 3000, id);
      wait_label_state(60 + d, REQ_RELEASED, 3000, write_id);
      if (id >= 0 && requests[id].status == STATUS_POISONED) poisoned++;
      else replayed++;
    end
    progress($sformatf("race: %0d replayed, %0d poisoned", replayed, poisoned));
    replays_on_every_channel();

    // background with failures and statuses for halves that are not awaited
    progress("random traffic with ECC failures, stray ECC statuses, free slots on channel 3 only");
    ecc_fail_pct = 5;
    spurious_pct = 2;
    stray_free_channel = 3;
    traffic(8'hff, GEN_RANDOM, 8'b1111_0111, 30);
    wait_fclk(900);
    spurious_pct = 0;
    wait_fclk(STRAY_HOLD);
    stray_free_channel = -1;

    // reuse the slots of channel 3, which must have kept none of the strays
    progress($sformatf("%0d stray statuses sent, traffic on channel 3 again", spurious_sent));
    traffic(8'hff, GEN_RANDOM, 8'hff, 30);
    wait_fclk(500);
    ecc_fail_pct = 0;
    credit_audit(8'hff, "replays, cancelled replays and stray statuses");
  endtask

  task automatic test_errors();
    bring_up(5'($urandom_range(31, 1)), 32'h1);
    pick_start(8'hff);
    progress("parity errors in each word, region errors and empty masks among good lines, refresh off");
    gen_error_pct = 30;
    for (int c = 0; c < 8; c++) rel_ready_pct[c] = 80;
    traffic(8'hff, GEN_RANDOM, 8'hff, 10);
    wait_fclk(1500);

    // rows of all ones and all zeros in every bank, so that each row bit is compared both ways
    progress("hits and misses to rows 0 and 32767 of every bank");
    hot_banks.delete();
    for (int b = 0; b < 32; b++) hot_banks.push_back(5'(b));
    hot_rows = '{15'h0000, 15'h7fff};
    hot_columns = 32;
    traffic(8'hff, GEN_HOT, 8'hff, 10);
    wait_fclk(800);
    gen_error_pct = 0;

    row_hits_in_every_bank();
  endtask

  // Six reads to one row of each bank in turn, from port c to channel c. The pick model then judges the first
  // read after each bank's ACT against T_RCD and each later one against T_CCD_L, on every bank.
  task automatic row_hits_in_every_bank();
    int checked_before;
    progress("six reads to one row of each bank in turn, port c to channel c, pick model on");
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000 && live_count != 0; k++) wait_fclk(1);
    pick_start(8'hff);
    checked_before = pick_checked.sum();
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 32; b++) begin
        for (int k = 0; k < 6; k++) directed[c].push_back(plain_spec(address_in(c, 5'(b), 15'd17, 5'(k)), 0, 2'b11));
      end
    end
    wait_ports_quiet(8'hff, 4000);
    for (int k = 0; k < 4000 && live_count != 0; k++) wait_fclk(1);
    progress($sformatf("bank streams: pick model judged %0d pseudo-channel cycles",
                       pick_checked.sum() - checked_before));
    for (int c = 0; c < 8; c++) begin
      if (!pick_model_on[c]) report_error($sformatf("pick model of channel %0d stopped during the bank streams", c));
    end
  endtask

  // Three lines from each port to one channel: a miss in bank 0 of bank group i, a hit behind it (a write on
  // odd ports) and a miss in bank 1 of the same group on one pseudo-channel.
  function automatic spec_t group_line(int c, int port, int k, logic [14:0] row, int label);
    spec_t spec;
    logic [4:0] bank;
    bank = {1'(port >> 2), k == 2 ? 2'd1 : 2'd0, 2'(port)};
    spec = plain_spec(address_in(c, bank, row, 5'(k)), k == 1 && port % 2 == 1,
                      k == 2 ? 2'(1 << (port % 2)) : 2'b11);
    spec.label = label;
    return spec;
  endfunction

  // Offer the first line of every port at once and queue the others behind it.
  function automatic void offer_group_lines(int c, logic [14:0] row, int label_base);
    for (int i = 0; i < 8; i++) begin
      if (offer_valid[i] || pending[i].size() != 0) report_error($sformatf("port %0d busy at the reset's end", i));
      offer(i, group_line(c, i, 0, row, label_base + i));
      for (int k = 1; k < 3; k++) directed[i].push_back(group_line(c, i, k, row, label_base + 8 * k + i));
    end
  endfunction

  // Every half must issue and every line pass, with the pick model of the channel on throughout.
  task automatic judge_group_lines(int c, int label_base, int offer_edge, int checked_before);
    int id;
    int accepted_first;
    int accepted_last;
    accepted_first = 1 << 30;
    accepted_last = 0;
    for (int k = 0; k < 24; k++) begin
      wait_label_state(label_base + k, REQ_RELEASED, 4000, id);
      if (id < 0) continue;
      for (int p = 0; p < 2; p++) begin
        if (requests[id].mask[p] && requests[id].issues[p] == 0) begin
          report_error($sformatf("%s half %0d never issued on channel %0d", request_name(id), p, c));
        end
      end
      if (requests[id].status != STATUS_OK) begin
        report_error($sformatf("%s released with status %0d", request_name(id), requests[id].status));
      end
      if (k < 8 && requests[id].accept_edge < accepted_first) accepted_first = requests[id].accept_edge;
      if (k < 8 && requests[id].accept_edge > accepted_last) accepted_last = requests[id].accept_edge;
    end
    progress($sformatf("first line of each port accepted %0d to %0d fclk edges after the offer",
                       accepted_first - offer_edge, accepted_last - offer_edge));
    if (!pick_model_on[c]) report_error($sformatf("pick model of channel %0d stopped before the lines were judged", c));
    progress($sformatf("pick model judged %0d pseudo-channel cycles of channel %0d since the reset",
                       pick_checked[c] - checked_before, c));
    if (pick_checked[c] - checked_before < 100) begin
      report_error($sformatf("pick model judged only %0d pseudo-channel cycles of channel %0d after the reset",
                             pick_checked[c] - checked_before, c));
    end
    pick_stop(c, "lines after the reset judged");
  endtask

  // With channel c idle and its refresh off, reset fclk and offer lines to every bank group of the channel in
  // the first cycle after the reset ends. The ports take them once ENABLE is set, which waits for the end of the
  // channel's drain, since a line granted while it drains is aborted. A drain that has ended does not come back
  // without another reset, and the ports take nothing until ENABLE is 1, so every line is granted to an open
  // channel and the pick model takes it at its grant.
  task automatic fclk_reset_with_waiting_lines(int c);
    int end_edge;
    int offer_edge;
    int checked_before;
    logic [31:0] status;
    progress($sformatf("fclk reset, lines to every bank group of channel %0d offered in the first cycle after it", c));
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000 && busy_count[c] != 0; k++) wait_fclk(1);
    if (busy_count[c] != 0) report_error($sformatf("channel %0d still has %0d busy slots", c, busy_count[c]));
    fclk_reset(6, 0.2);
    end_edge = pclk_edge[c];

    pick_start(8'b1 << c);
    checked_before = pick_checked[c];
    offer_edge = fclk_edge;
    offer_group_lines(c, 15'd600, 1100);
    status = 32'hffff_ffff;
    for (int tries = 0; tries < 60 && status[8 + c]; tries++) ring_read(0, TOP_STATUS, status);
    if (status[8 + c]) begin
      report_error($sformatf("channel %0d still draining after the fclk reset", c));
    end else begin
      drain_state[c] = NO;
      update_channel_state(c);
    end
    ring_write(0, TOP_CTRL, 32'h1);
    judge_group_lines(c, 1100, offer_edge, checked_before);
    progress($sformatf("pick model from %0d pclk cycles after the reset ended", pick_first_checked[c] - end_edge));
    if (pick_first_checked[c] < end_edge || pick_first_checked[c] > end_edge + 2) begin
      report_error($sformatf("pick model of channel %0d did not judge the cycles right after the fclk reset", c));
    end
  endtask

  // Reset channel c with its 64 slots held busy, offer lines to every bank group in the first fclk cycle after
  // the reset ends, and judge its commands from there. The held slots keep the lines waiting in their ports until
  // the channel is open again, because a grant to the closed channel aborts them. They are let in about 150
  // cycles before RECOVERY ends, and AGE_LIMIT is raised, so that no age hold covers the cycles after the PREA.
  task automatic pclk_reset_with_waiting_lines(int c);
    int end_edge;
    int offer_edge;
    int checked_before;
    progress($sformatf("pclk reset of channel %0d with its slots held, lines to every bank group offered at its end",
                       c));
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000 && busy_count[c] != 0; k++) wait_fclk(1);
    rel_ready_pct[c] = 0;
    for (int k = 0; k < 64; k++) begin
      directed[k % 4].push_back(plain_spec(address_in(c, 5'($urandom), 15'd70, 5'($urandom)), 1, 2'b11));
    end
    wait_ports_quiet(8'h0f, 3000);
    if (busy_count[c] != 64) report_error($sformatf("channel %0d reached only %0d busy slots", c, busy_count[c]));
    @(negedge pclk[c]);
    pclk_reset(c, 8);
    end_edge = pclk_edge[c];

    pick_start(8'b1 << c);
    checked_before = pick_checked[c];
    offer_edge = fclk_edge;
    offer_group_lines(c, 15'd500, 1000);
    ring_write(c + 1, PART_CTRL, 32'h1);
    ring_write(c + 1, PART_REFRESH, {8'd0, 8'd255, 4'd0, 12'd97});
    wait_open(8'b1 << c);
    while (pclk_edge[c] < end_edge + int'(part_reg[c][4][31:16]) - 150) @(posedge pclk[c]);
    rel_ready_pct[c] = 100;
    judge_group_lines(c, 1000, offer_edge, checked_before);
    progress($sformatf("PREA %0d pclk cycles after the reset ended, pick model from %0d cycles after the PREA",
                       prea_edge[c] - end_edge, pick_first_checked[c] - prea_edge[c]));
    if (prea_edge[c] < end_edge || pick_first_checked[c] < prea_edge[c]
        || pick_first_checked[c] > prea_edge[c] + 1) begin
      report_error($sformatf("pick model of channel %0d did not judge the cycle after the PREA", c));
    end
  endtask

  task automatic reprogram_after_fclk_reset(logic [4:0] fold);
    logic [29:0] region;
    region = 30'($urandom_range(32'h3fff_ffff, 1));
    ring_write(0, TOP_REGION_BASE, {2'b00, region});
    ring_write(0, TOP_CHAN_FOLD, {27'd0, fold});
    ring_check(0, TOP_REGION_BASE, {2'b00, region}, 32'hffff_ffff);
    ring_check(0, TOP_CHAN_FOLD, {27'd0, fold}, 32'hffff_ffff);
    ring_check(4, PART_REFRESH, part_reg[3][5], PART_MASK[5]);
    ring_check(1, PART_CTRL, 32'h3, PART_MASK[0]);
    ring_write(0, TOP_CTRL, 32'h1);
    wait_open(8'hff);
    progress($sformatf("ports open again, region %h, fold %b", region, fold));
  endtask

  // fclk reset while the command queues of channel c hold lines and its input queue is empty. Lines offered to
  // the channel from the first cycle after the reset must each be released after their own commands, whatever
  // became of the lines queued before it, and the release checks judge that.
  task automatic fclk_reset_with_queued_commands(int c);
    int reset_edge;
    int aborted_before;
    progress($sformatf("fclk reset with lines in the command queues of channel %0d, lines offered to it at once", c));
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 3000);
    for (int k = 0; k < 3000 && busy_count[c] != 0; k++) wait_fclk(1);

    // row misses in one bank of each pseudo-channel, about 140 pclk cycles apart
    ring_write(c + 1, PART_TIMING0, {2'd0, 6'd4, 2'd0, 6'd63, 2'd0, 6'd40, 2'd0, 6'd40});
    for (int k = 0; k < 20; k++) begin
      directed[k % 4].push_back(plain_spec(address_in(c, 5'd3, 15'(100 + k), 5'(k)), 1'b1, 2'b11));
    end
    wait_ports_quiet(8'h0f, 3000);
    wait_fclk(300);
    progress($sformatf("%0d slots of channel %0d busy at the fclk reset", busy_count[c], c));
    fclk_reset(6, 0.2);
    reset_edge = fclk_edge;
    aborted_before = status_count[STATUS_ABORTED];

    ring_write(0, TOP_CTRL, 32'h1);
    for (int k = 0; k < 64; k++) begin
      directed[k % 4].push_back(plain_spec(address_in(c, 5'd9, 15'd7, 5'(k % 32)), 1'b1, 2'b11));
    end
    wait_ports_quiet(8'h0f, 30000);
    for (int k = 0; k < 30000 && busy_count[c] != 0; k++) wait_fclk(1);
    if (busy_count[c] != 0) report_error($sformatf("channel %0d still has %0d busy slots", c, busy_count[c]));
    progress($sformatf("%0d of the 64 lines offered after the reset aborted, the rest released by fclk %0d (reset at %0d)",
                       status_count[STATUS_ABORTED] - aborted_before, fclk_edge, reset_edge));
    ring_write(c + 1, PART_TIMING0, PART_DEFAULT[1]);
    wait_open(8'hff);
  endtask

  task automatic test_reset_fclk();
    bring_up(5'd9);
    ring_write(4, PART_REFRESH, {8'd0, 8'd60, 4'd0, 12'd97});

    // channel 5 runs without refresh, so that the pick model can judge it after the last reset
    ring_write(6, PART_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) rel_ready_pct[c] = 80;
    traffic(8'hff, GEN_RANDOM, 8'hff, 20);
    wait_fclk(600);

    progress("fclk reset just after an edge, ring read of REGION_BASE held by it");
    fork
      fclk_reset(20, 0.05);
      begin
        #3;
        ring_check(0, TOP_REGION_BASE, 32'd0, 32'hffff_ffff);
      end
    join
    reprogram_after_fclk_reset(5'd22);
    wait_fclk(500);

    progress("fclk reset in mid-cycle, map written in the first rclk cycle after it ends");
    fclk_reset(5, 0.3);
    reprogram_after_fclk_reset(5'd3);
    wait_fclk(400);

    fclk_reset_with_waiting_lines(5);
    reprogram_after_fclk_reset(5'd12);
    wait_fclk(100);

    fclk_reset_with_queued_commands(1);
    wait_fclk(100);
  endtask

  function automatic void report_reset_releases();
    int released;
    int last;
    released = 0;
    last = pclk_reset_edge;
    foreach (busy_at_reset[k]) begin
      if (requests[busy_at_reset[k]].state != REQ_RELEASED) continue;
      released++;
      if (requests[busy_at_reset[k]].release_edge > last) last = requests[busy_at_reset[k]].release_edge;
    end
    progress($sformatf("%0d of the %0d slots busy at the reset released, the last at fclk %0d (reset from %0d to %0d)",
                       released, busy_at_reset.size(), last, pclk_reset_edge, pclk_reset_end_edge));
  endfunction

  task automatic test_reset_pclk();
    int c;
    c = 4;
    bring_up(5'd0);
    traffic(8'hf0, GEN_RANDOM, ~(8'b1 << c), 10);
    traffic(8'h0f, GEN_RANDOM, 8'b1 << c, 0);
    rel_ready_pct[c] = 0;
    ecc_hold_channel[c] = 1;
    for (int k = 0; k < 3000 && busy_count[c] < 64; k++) wait_fclk(1);
    if (busy_count[c] != 64) report_error($sformatf("channel %0d reached only %0d busy slots", c, busy_count[c]));

    progress("all 64 slots of channel 4 busy, pclk reset right after a REF");
    trigger_hit[c] = 0;
    reset_trigger[c] = TRIGGER_REF;
    while (!trigger_hit[c]) @(posedge pclk[c]);
    reset_trigger[c] = TRIGGER_NONE;
    @(negedge pclk[c]);
    rel_ready_pct[c] = 100;
    ecc_hold_channel[c] = 0;
    fork
      pclk_reset(c, 120);
      begin
        #10;
        ring_check(c + 1, PART_CTRL, PART_DEFAULT[0], PART_MASK[0]);
      end
    join

    // closed and recovering right after the reset
    ring_check(0, TOP_STATUS, 32'd0, 32'b1 << c);
    ring_check(c + 1, PART_STATUS, 32'h0001_0000, 32'h0001_0000);
    ring_check(c + 1, PART_TIMING0, PART_DEFAULT[1], PART_MASK[1]);
    ring_write(c + 1, PART_CTRL, 32'h3);
    wait_open(8'b1 << c);
    progress("channel 4 open again");
    report_reset_releases();
    wait_fclk(500);

    progress("pclk reset right after a WR, partition read in the first rclk cycle after it ends");
    trigger_hit[c] = 0;
    reset_trigger[c] = TRIGGER_WR;
    while (!trigger_hit[c]) @(posedge pclk[c]);
    reset_trigger[c] = TRIGGER_NONE;
    @(negedge pclk[c]);
    pclk_reset(c, 6);
    ring_check(c + 1, PART_STATUS, 32'h0001_0000, 32'h0001_0000);
    ring_write(c + 1, PART_CTRL, 32'h3);
    wait_open(8'b1 << c);
    progress("channel 4 open again");
    wait_fclk(500);

    reset_and_reopen(3, 200);
    reset_and_reopen(0, 120);
    pclk_reset_with_waiting_lines(6);
    credit_audit(8'hff, "pclk resets of channels 4, 3, 0 and 6 with lines in their input queues");
  endtask

  // Reset a channel that is full of slow lines, then reopen it under traffic and time the drain.
  task automatic reset_and_reopen(int c, int drain);
    int first_id;
    int aborted;
    real reset_end;
    real last_closed;
    real first_open;
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 2000);
    progress($sformatf("channel %0d slowed to one column in 40 cycles, drain set to %0d", c, drain));
    ring_write(0, TOP_DRAIN_CYCLES, 32'(drain));
    ring_write(c + 1, PART_TIMING2, {2'd0, 6'd8, 2'd0, 6'd6, 2'd0, 6'd40, 2'd0, 6'd40});
    wait_fclk(400);

    // fill every slot, so that lines also wait in the input queue
    traffic(8'h0f, GEN_RANDOM, 8'b1 << c, 0);
    traffic(8'hf0, GEN_RANDOM, ~(8'b1 << c), 10);
    rel_ready_pct[c] = 0;
    ecc_hold_channel[c] = 1;
    for (int k = 0; k < 3000 && busy_count[c] < 64; k++) wait_fclk(1);
    if (busy_count[c] != 64) report_error($sformatf("channel %0d reached only %0d busy slots", c, busy_count[c]));
    rel_ready_pct[c] = 100;
    ecc_hold_channel[c] = 0;

    progress($sformatf("all 64 slots of channel %0d busy, pclk reset", c));
    @(negedge pclk[c]);
    pclk_reset(c, 120);
    reset_end = $realtime;
    first_id = request_count;
    aborted = 0;
    foreach (busy_at_reset[k]) begin
      int id;
      id = busy_at_reset[k];
      if (requests[id].state != REQ_RELEASED) continue;
      if (requests[id].status == STATUS_ABORTED) aborted++;
      else if (requests[id].complete_time < 0.0) begin
        report_error($sformatf("%s incomplete at the pclk reset but released with status %0d", request_name(id),
                               requests[id].status));
      end
    end
    progress($sformatf("%0d of the %0d busy slots released aborted during the reset", aborted, busy_at_reset.size()));

    // the reset puts back the timing written before it
    ring_check(c + 1, PART_TIMING2, PART_DEFAULT[3], PART_MASK[3]);

    // reopen while lines for the channel keep coming
    ring_write(c + 1, PART_CTRL, 32'h3);
    wait_open(8'b1 << c);
    progress($sformatf("channel %0d open again", c));
    wait_fclk(400);

    // Only the earliest end of the drain is given, because the delay of the reset's crossing into fclk is not.
    last_closed = reset_end;
    first_open = 1.0e12;
    for (int id = first_id; id < request_count; id++) begin
      if (requests[id].chan != c || requests[id].state < REQ_BUSY || requests[id].state == REQ_LOST) continue;
      if (requests[id].state == REQ_RELEASED && requests[id].status == STATUS_ABORTED) begin
        if (requests[id].grant_time > last_closed) last_closed = requests[id].grant_time;
        continue;
      end
      if (requests[id].grant_early < first_open) first_open = requests[id].grant_early;
      if (requests[id].grant_time < reset_end + (drain - 1) * fclk_period) begin
        report_error($sformatf("%s reached channel %0d %0.0f cycles after its reset, inside a drain of %0d",
                               request_name(id), c, (requests[id].grant_time - reset_end) / fclk_period, drain));
      end
    end
    progress($sformatf("channel %0d reopened between %0.0f and %0.0f fclk cycles after its reset ended, drain %0d", c,
                       (last_closed - reset_end) / fclk_period, (first_open - reset_end) / fclk_period, drain));
  endtask

  task automatic test_reset_rclk();
    logic [31:0] value;
    logic [31:0] old_refresh;
    logic [31:0] new_refresh;
    int result;
    bring_up(5'd5);
    for (int c = 0; c < 8; c++) rel_ready_pct[c] = 80;
    traffic(8'hff, GEN_RANDOM, 8'hff, 20);
    wait_fclk(500);

    progress("rclk reset with a partition write in flight");
    old_refresh = part_reg[5][5];
    new_refresh = {8'd0, 8'd50, 4'd0, 12'd97};
    begin_write(6, PART_REFRESH, new_refresh);
    fork
      ring_access(1, 6, PART_REFRESH, new_refresh, 0, value, result);
      begin
        repeat (4) @(posedge rclk);
        #1;
        rst_rclk_n = 1'b0;
        repeat (6) @(posedge rclk);
      end
    join
    if (result != 1) report_error("ring write survived the rclk reset");

    // send in the first cycle after the reset ends, two edges after the pin rises
    @(posedge rclk);
    #0.5;
    rst_rclk_n = 1'b1;
    repeat (2) @(posedge rclk);
    ring_check(0, TOP_STATUS, 32'h0000_00ff, 32'h0000_ffff);
    ring_read(6, PART_REFRESH, value);
    if ((value & PART_MASK[5]) != old_refresh && (value & PART_MASK[5]) != new_refresh) begin
      report_error($sformatf("partition 5 REFRESH reads %h after the lost write, neither %h nor %h", value, old_refresh,
                             new_refresh));
    end
    part_reg[5][5] = value & PART_MASK[5];
    timing_change_settle(5);
    ring_check(0, TOP_REGION_BASE, top_reg[1], 32'hffff_ffff);
    ring_check(0, TOP_CHAN_FOLD, top_reg[2], 32'hffff_ffff);

    progress("address map reprogrammed during traffic");
    ring_write(0, TOP_CHAN_FOLD, 32'd17);
    ring_check(0, TOP_CHAN_FOLD, 32'd17, 32'hffff_ffff);
    wait_fclk(300);

    progress("rclk reset with a write of CHAN_FOLD sent while it is asserted");
    @(posedge rclk);
    #1;
    rst_rclk_n = 1'b0;
    ring_access(1, 0, TOP_CHAN_FOLD, 32'd6, 0, value, result);
    if (result != 1) report_error("ring took a packet while rst_rclk_n was low");
    repeat (3) @(posedge rclk);
    #0.5;
    rst_rclk_n = 1'b1;
    repeat (2) @(posedge rclk);
    ring_check(1, PART_CTRL, 32'h3, PART_MASK[0]);
    ring_check(0, TOP_CHAN_FOLD, 32'd17, 32'hffff_ffff);
    wait_fclk(400);
  endtask

  // writable registers of a ring node
  function automatic int register_count(int hop);
    return hop == 0 ? 5 : 6;
  endfunction

  // Give each node and register its own value. Only the low three bits of each byte differ from the
  // default, which keeps every timing field in a range that traffic can run on.
  function automatic logic [31:0] ring_pattern(int hop, int register);
    logic [11:0] code;
    logic [31:0] spread;
    code = 12'((hop * 6 + register + 1) * 157);
    spread = {5'd0, code[11:9], 5'd0, code[8:6], 5'd0, code[5:3], 5'd0, code[2:0]};
    return (hop == 0 ? TOP_DEFAULT[register] : PART_DEFAULT[register]) ^ spread;
  endfunction

  task automatic check_pattern(int hop, int register);
    logic [31:0] mask;
    mask = hop == 0 ? TOP_MASK[register] : PART_MASK[register];
    ring_check(hop, 12'(register), ring_pattern(hop, register), mask);
  endtask

  task automatic test_ring();
    logic [31:0] ignored;
    int result;
    logic [31:0] status;
    logic [31:0] value;
    string counts;

    u_ring.chain = 1;
    progress("register defaults");
    for (int r = 0; r < 5; r++) ring_check(0, 12'(r), TOP_DEFAULT[r], TOP_MASK[r]);
    ring_check(0, TOP_STATUS, 32'd0, 32'h0000_00ff);
    for (int r = 0; r < 6; r++) ring_check(1, 12'(r), PART_DEFAULT[r], PART_MASK[r]);
    ring_check(1, PART_STATUS, 32'd0, 32'h0000_3f3f);
    for (int hop = 2; hop <= 8; hop++) ring_check(hop, PART_CTRL, PART_DEFAULT[0], PART_MASK[0]);

    progress("unimplemented registers and hop counts past the last node");
    ring_check(0, 12'h010, 32'd0, 32'hffff_ffff);
    ring_access(1, 0, 12'h010, 32'hdead_beef, 0, ignored, result);
    ring_check(0, 12'h010, 32'd0, 32'hffff_ffff);
    ring_access(1, 3, 12'h0ff, 32'hdead_beef, 0, ignored, result);
    ring_check(3, 12'h0ff, 32'd0, 32'hffff_ffff);
    ring_access(0, 9, TOP_CTRL, 32'd0, 0, ignored, result);
    ring_access(1, 15, TOP_CTRL, 32'd1, 0, ignored, result);
    ring_check(0, TOP_CTRL, 32'd0, 32'hffff_ffff);

    // The traffic below runs on these values, so the partitions get timings of their own. Each access enters
    // the ring at the edge after the one before came out, so a node serves a read right after a write.
    progress("distinct values in every writable register, each read back at once, node by node, back to back");
    for (int hop = 0; hop <= 8; hop++) begin
      int count_before;
      count_before = u_ring.back_to_back[hop];
      for (int r = 0; r < register_count(hop); r++) begin
        ring_write(hop, 12'(r), ring_pattern(hop, r));
        check_pattern(hop, r);
      end
      for (int r = 0; r < register_count(hop); r++) check_pattern(hop, r);
      if (u_ring.back_to_back[hop] - count_before < 2 * register_count(hop)) begin
        report_error($sformatf("node %0d took only %0d accesses right after one to itself", hop,
                               u_ring.back_to_back[hop] - count_before));
      end
    end
    counts = "";
    for (int hop = 0; hop <= 8; hop++) counts = {counts, $sformatf(" %0d", u_ring.back_to_back[hop])};
    progress({"accesses right after one to the same node, nodes 0 to 8:", counts});

    bring_up(5'd0);
    for (int c = 0; c < 8; c++) rel_ready_pct[c] = 80;
    traffic(8'hff, GEN_RANDOM, 8'hff, 20);
    wait_fclk(300);

    progress("top registers written and read back during traffic");
    ring_write(0, TOP_CHAN_FOLD, 32'd13);
    ring_check(0, TOP_CHAN_FOLD, 32'd13, 32'hffff_ffff);
    wait_fclk(200);
    ring_write(0, TOP_REGION_BASE, {2'b00, 30'($urandom)});
    ring_check(0, TOP_REGION_BASE, top_reg[1], 32'hffff_ffff);
    wait_fclk(100);
    ring_write(0, TOP_RETRY_LIMIT, 32'd1);
    ring_check(0, TOP_RETRY_LIMIT, 32'd1, 32'hffff_ffff);
    ring_write(0, TOP_RETRY_LIMIT, 32'd2);
    ring_write(0, TOP_DRAIN_CYCLES, 32'd100);
    ring_check(0, TOP_DRAIN_CYCLES, 32'd100, 32'hffff_ffff);
    ring_write(0, TOP_DRAIN_CYCLES, 32'd64);
    ring_write(0, TOP_CTRL, 32'd0);
    wait_fclk(60);
    ring_check(0, TOP_CTRL, 32'd0, 32'hffff_ffff);
    ring_write(0, TOP_CTRL, 32'd1);
    ring_write(0, TOP_CHAN_FOLD, 32'd2);
    ring_check(0, TOP_CHAN_FOLD, 32'd2, 32'hffff_ffff);

    progress("partition registers written and read back during traffic");
    for (int r = 1; r <= 4; r++) begin
      value = PART_DEFAULT[r] + (r == 4 ? 32'h0014_0101 : 32'h0101_0101);
      ring_write(1, 12'(r), value);
      ring_check(1, 12'(r), value, PART_MASK[r]);
    end
    value = {8'd0, 8'd48, 4'd0, 12'd90};
    ring_write(1, PART_REFRESH, value);
    ring_check(1, PART_REFRESH, value, PART_MASK[5]);
    ring_write(1, PART_CTRL, 32'h1);
    ring_check(1, PART_CTRL, 32'h1, PART_MASK[0]);
    ring_write(1, PART_CTRL, 32'h2);
    wait_fclk(100);
    ring_check(1, PART_CTRL, 32'h2, PART_MASK[0]);
    ring_write(1, PART_CTRL, 32'h3);
    ring_read(1, PART_STATUS, status);
    progress($sformatf("partition 0 STATUS %h", status));
    value = PART_DEFAULT[4] + 32'h0014_0101;
    ring_write(8, PART_TIMING3, value);
    ring_check(8, PART_TIMING3, value, PART_MASK[4]);

    // partition 7 disabled for a while: its lines are aborted, as partition 0's were
    ring_write(8, PART_CTRL, 32'h2);
    wait_fclk(100);
    ring_check(8, PART_CTRL, 32'h2, PART_MASK[0]);
    ring_write(8, PART_CTRL, 32'h3);
    ring_write(8, PART_REFRESH, {8'd0, 8'd56, 4'd0, 12'd97});
    ring_check(8, PART_REFRESH, {8'd0, 8'd56, 4'd0, 12'd97}, PART_MASK[5]);
    wait_open(8'hff);
    wait_fclk(300);
  endtask

  // An entry that has been the oldest of its queue for AGE_LIMIT cycles gets the queue to
  // itself. It therefore issues within the lines ahead of it (32 in the input queue, 24 in
  // the command queue, each at most T_CCD_L apart), AGE_LIMIT, one full close, refresh and
  // reopen of its bank, and a margin for the crossings.
  function automatic int starve_bound(int c);
    logic [31:0] timing0;
    logic [31:0] timing1;
    logic [31:0] timing2;
    logic [31:0] timing3;
    logic [31:0] refresh;
    timing0 = part_hi[c][1];
    timing1 = part_hi[c][2];
    timing2 = part_hi[c][3];
    timing3 = part_hi[c][4];
    refresh = part_hi[c][5];
    return int'(refresh[23:16]) + 56 * int'(timing2[13:8]) + int'(timing0[21:16]) + int'(timing1[5:0])
           + int'(timing0[29:24]) + int'(timing0[13:8]) + int'(timing0[5:0]) + int'(timing3[15:8])
           + int'(timing1[29:24]) + int'(timing2[29:24]) + 16;
  endfunction

  task automatic starve_case(int label, logic [4:0] victim_bank, logic [14:0] victim_row);
    int id;
    int waited;
    wait_fclk(300);
    directed_line(0, label, address_in(0, victim_bank, victim_row, 5'd0), 0, 2'b01, 0, 0, 0, 0);
    wait_label_state(label, REQ_RELEASED, 4000, id);
    if (id >= 0) begin
      waited = int'((requests[id].first_column_time[0] - requests[id].grant_early) / 1.25);
      progress($sformatf("victim read issued %0d pclk cycles after its grant, bound %0d", waited, starve_bound(0)));
      if (waited > starve_bound(0)) report_error($sformatf("%s starved for %0d pclk cycles", request_name(id), waited));
    end
    wait_fclk(200);
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 4000);
  endtask

  task automatic test_starve();
    bring_up(5'd0);
    gen_mask = 2'b01;

    // open bank 0 so that the victim is a hit held back only by T_WTR
    progress("read to bank group 0 behind writes to bank groups 1 to 3");
    directed_line(0, 0, address_in(0, 5'd0, 15'd30, 5'd1), 0, 2'b01, 0, 0, 0, 0);
    wait_ports_quiet(8'h01, 1000);
    hot_banks = '{5'd1, 5'd2, 5'd3};
    hot_rows = '{15'd30};
    hot_columns = 32;
    gen_write_pct = 100;
    traffic(8'hff, GEN_HOT, 8'b0000_0001, 0);
    starve_case(100, 5'd0, 15'd30);

    progress("row miss behind a stream of hits to its bank");
    hot_banks = '{5'd5};
    hot_rows = '{15'd31};
    gen_write_pct = 0;
    traffic(8'hff, GEN_HOT, 8'b0000_0001, 0);
    starve_case(101, 5'd5, 15'd32);
    gen_mask = 2'b00;

    same_address_pairs();
  endtask

  task automatic wait_refresh(int c, output logic [4:0] bank);
    do @(negedge pclk[c]); while (!(row_valid[c][0] && row_op[c][1:0] == 2'd3));
    bank = row_bank[c][4:0];
  endtask

  // Lines to the bank that pseudo-channel 0 has just refreshed wait for T_RFC, so an empty command queue takes
  // them into its entries in turn: one or two leading RD, then a WR and a RD to one address in every two entries.
  // Once the bank opens, the leading RD holds back each WR for T_RTW while the RD behind it may already issue,
  // unless it waits for its own pair's WR.
  task automatic pairs_in_turn(int c, int leading, int label_base, output bit queued);
    logic [4:0] bank;
    int count;
    real last_grant;
    real first_column;
    wait_refresh(c, bank);
    count = leading + 22;
    for (int k = 0; k < leading; k++) begin
      directed_line(c, label_base + k, address_in(c, bank, 15'd90, 5'(31 - k)), 0, 2'b11, 0, 0, 0, 0);
    end
    for (int k = 0; k < 11; k++) begin
      directed_line(c, label_base + leading + 2 * k, address_in(c, bank, 15'd90, 5'(k)), 1, 2'b11, 0, 0, 0, 0);
      directed_line(c, label_base + leading + 2 * k + 1, address_in(c, bank, 15'd90, 5'(k)), 0, 2'b11, 0, 0, 0, 0);
    end

    // every half issued, so that the next pass finds the queues empty
    last_grant = 0.0;
    first_column = 1.0e12;
    for (int k = 0; k < count; k++) begin
      int id;
      wait_label_state(label_base + k, REQ_BUSY, 2000, id);
      if (id < 0) continue;
      for (int t = 0; t < 2000 && (requests[id].issues[0] == 0 || requests[id].issues[1] == 0); t++) wait_fclk(1);
      if (requests[id].grant_time > last_grant) last_grant = requests[id].grant_time;
      for (int p = 0; p < 2; p++) begin
        if (requests[id].first_column_time[p] >= 0.0 && requests[id].first_column_time[p] < first_column) begin
          first_column = requests[id].first_column_time[p];
        end
      end
    end
    queued = first_column > last_grant + 3.0 * fclk_period + 5.0 * 1.25;
    progress($sformatf("channel %0d bank %0d: %0d lines granted by %0.1f ns, first column command at %0.1f ns", c,
                       bank, count, last_grant, first_column));
  endtask

  // A new entry takes the lowest free position. With banks 0 and 1 of pseudo-channel 0 open, RD Z and RD X
  // to bank 0 take entries 0 and 1, a line for pseudo-channel 1 alone leaves queue 0 one edge without a write,
  // and Z issues and frees entry 0 in that time. WR W to bank 1 then takes entry 0 and RD R to W's address
  // entry 2. X issues T_CCD_L after Z and holds W back for T_RTW; R, in another bank group, would be free to
  // issue before W in that time if it were not ordered behind the entry 0 ahead of it.
  task automatic pair_into_first_entry(int c, int label);
    int ids [7];
    int halves [7] = '{0, 0, 0, 0, 1, 0, 0};
    int issued;
    directed_line(c, label, address_in(c, 5'd0, 15'd60, 5'd0), 0, 2'b01, 0, 0, 0, 0);
    directed_line(c, label + 1, address_in(c, 5'd1, 15'd60, 5'd0), 0, 2'b01, 0, 0, 0, 0);
    for (int k = 0; k < 2; k++) begin
      wait_label_state(label + k, REQ_BUSY, 2000, ids[k]);
      if (ids[k] < 0) return;
      for (int t = 0; t < 2000 && requests[ids[k]].issues[0] == 0; t++) wait_fclk(1);
    end
    wait_fclk(20);
    directed_line(c, label + 2, address_in(c, 5'd0, 15'd60, 5'd1), 0, 2'b01, 0, 0, 0, 0);
    directed_line(c, label + 3, address_in(c, 5'd0, 15'd60, 5'd2), 0, 2'b01, 0, 0, 0, 0);
    directed_line(c, label + 4, address_in(c, 5'd0, 15'd60, 5'd3), 0, 2'b10, 0, 0, 0, 0);
    directed_line(c, label + 5, address_in(c, 5'd1, 15'd60, 5'd4), 1, 2'b01, 0, 0, 0, 0);
    directed_line(c, label + 6, address_in(c, 5'd1, 15'd60, 5'd4), 0, 2'b01, 0, 0, 0, 0);
    issued = 0;
    for (int k = 2; k < 7; k++) begin
      wait_label_state(label + k, REQ_BUSY, 2000, ids[k]);
      if (ids[k] < 0) return;
      for (int t = 0; t < 2000 && requests[ids[k]].issues[halves[k]] == 0; t++) wait_fclk(1);
      if (requests[ids[k]].issues[halves[k]] != 0) issued++;
    end
    progress($sformatf("channel %0d: Z, X, W and R issued at %0.2f, %0.2f, %0.2f and %0.2f ns", c,
                       requests[ids[2]].first_column_time[0], requests[ids[3]].first_column_time[0],
                       requests[ids[5]].first_column_time[0], requests[ids[6]].first_column_time[0]));
    if (issued == 5) pair_first_entry++;
  endtask

  int pair_passes = 0;
  int pair_queued = 0;
  int pair_first_entry = 0;

  task automatic pairs_on_channel(int c);
    for (int leading = 1; leading <= 2; leading++) begin
      bit in_time;
      pairs_in_turn(c, leading, 3000 + 100 * c + 50 * leading, in_time);
      if (in_time) pair_queued++;
      pair_passes++;
    end
  endtask

  task automatic same_address_pairs();
    progress("WR and RD pairs to one address from entry 1 to entry 22 of every command queue, then one from entry 0");
    traffic(8'hff, GEN_OFF, 8'hff, 0);
    wait_ports_quiet(8'hff, 4000);
    for (int k = 0; k < 3000 && live_count != 0; k++) wait_fclk(1);
    fork
      pairs_on_channel(0);
      pairs_on_channel(1);
      pairs_on_channel(2);
      pairs_on_channel(3);
      pairs_on_channel(4);
      pairs_on_channel(5);
      pairs_on_channel(6);
      pairs_on_channel(7);
    join
    progress($sformatf("same-address pairs: %0d of %0d passes queued whole before their first column command",
                       pair_queued, pair_passes));
    if (pair_queued != 16) begin
      report_error($sformatf("only %0d of 16 passes of same-address pairs queued in time", pair_queued));
    end
    fork
      pair_into_first_entry(0, 4000);
      pair_into_first_entry(1, 4100);
      pair_into_first_entry(2, 4200);
      pair_into_first_entry(3, 4300);
      pair_into_first_entry(4, 4400);
      pair_into_first_entry(5, 4500);
      pair_into_first_entry(6, 4600);
      pair_into_first_entry(7, 4700);
    join
    progress($sformatf("same-address pair from entry 0: %0d of 8 channels issued every line", pair_first_entry));
    if (pair_first_entry != 8) begin
      report_error($sformatf("the same-address pair from entry 0 issued on only %0d of 8 channels", pair_first_entry));
    end
  endtask

  // run
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fclk_period));
    period_ps = $rtoi(fclk_period * 1000.0 + 0.5);
    fclk_high = (period_ps / 2) / 1000.0;
    fclk_low = (period_ps - period_ps / 2) / 1000.0;
    fclk_period = period_ps / 1000.0;
    void'($urandom(seed));
    options_ready = 1;
    $display("test %s, seed %0d, fclk period %0.3f ns", test_name, seed, fclk_period);

    // hold every reset for several cycles of its clock
    #10;
    checks_on = 1;
    #30;
    rst_rclk_n = 1'b1;
    #1.1;
    rst_fclk_n = 1'b1;
    for (int c = 0; c < 8; c++) begin
      #0.3;
      rst_pclk_n[c] = 1'b1;
    end
    run_start_edge = fclk_edge;
    drain_state = '{default: UNSURE};
    update_all_channel_states();

    // Start a few rclk cycles after power-on. The first cycle after a ring reset is covered by reset_rclk.
    repeat (10) @(posedge rclk);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "contention": test_contention();
      "pick": test_pick();
      "full": test_full();
      "ecc": test_ecc();
      "errors": test_errors();
      "reset_fclk": test_reset_fclk();
      "reset_pclk": test_reset_pclk();
      "reset_rclk": test_reset_rclk();
      "ring": test_ring();
      "starve": test_starve();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    wait (options_ready);
    #(watchdog_ns);
    report_error("watchdog expired");
    print_result();
  end

endmodule
