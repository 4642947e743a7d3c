// Register ring master
`timescale 1ns/1ps

module hbmc_tb_ring (
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        active,
  output logic        in_valid,
  output logic        in_write,
  output logic        in_ack,
  output logic [15:0] in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic        out_ack,
  input  logic [15:0] out_addr,
  input  logic [31:0] out_data,
  output int          errors
);

  localparam int RESULT_DONE = 0;
  localparam int RESULT_LOST = 1;
  localparam int RESULT_TIMEOUT = 2;

  bit busy = 0;
  int accesses = 0;

  // With chain set, an access that follows at once enters the ring at the edge after the one before came out.
  bit chain = 0;
  realtime finished_at = -1.0;
  int last_hop = -1;
  int back_to_back [16];

  function automatic void report_error(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  initial begin
    errors = 0;
    foreach (back_to_back[k]) back_to_back[k] = 0;
    in_valid = 1'b0;
    in_write = 1'b0;
    in_ack = 1'b0;
    in_addr = '0;
    in_data = '0;
  end

  always @(posedge rclk) begin
    if (active && !rst_n && out_valid) report_error("ring_out_valid while rst_rclk_n is low");
    if (active && rst_n && out_valid && !busy) report_error("ring packet came out with no access in flight");
  end

  // One access: drive the packet for one cycle and wait for it at ring_out_.
  task automatic access(input bit write, input int hop, input logic [11:0] register, input logic [31:0] data,
                        input int timeout, output logic [31:0] read_data, output int result, output int latency);
    busy = 1;
    accesses++;
    read_data = '0;
    latency = 0;
    result = RESULT_TIMEOUT;

    if (chain && $realtime == finished_at) begin
      if (hop == last_hop && hop < 16) back_to_back[hop]++;
    end else begin
      @(negedge rclk);
    end
    in_valid = 1'b1;
    in_write = write;
    in_ack = 1'b0;
    in_addr = {4'(hop), register};
    in_data = data;
    @(posedge rclk);
    @(negedge rclk);
    in_valid = 1'b0;
    in_write = 1'b0;
    in_addr = '0;
    in_data = '0;

    // wait for the packet
    forever begin
      @(posedge rclk);
      latency++;
      if (!rst_n) begin
        result = RESULT_LOST;
        break;
      end
      if (out_valid) begin
        read_data = out_data;
        result = RESULT_DONE;
        if (out_write != write) report_error($sformatf("ring packet came back with write %0b", out_write));
        if (hop <= 8) begin
          if (!out_ack) report_error($sformatf("ring access hop %0d register %03h not acknowledged", hop, register));
          if (out_addr != {4'd0, register}) begin
            report_error($sformatf("ring access hop %0d register %03h came back with addr %04h", hop, register,
                                   out_addr));
          end
        end else begin
          if (out_ack) report_error($sformatf("ring access with hop %0d acknowledged", hop));
          if (out_addr != {4'(hop - 9), register}) begin
            report_error($sformatf("ring access hop %0d came back with addr %04h", hop, out_addr));
          end
          if (latency != 9) report_error($sformatf("unclaimed ring packet came out after %0d edges, not 9", latency));
        end
        break;
      end
      if (latency > timeout) begin
        report_error($sformatf("ring access hop %0d register %03h lost after %0d rclk cycles", hop, register, timeout));
        break;
      end
    end

    // leave busy until the edge that carried the packet is past
    @(negedge rclk);
    busy = 0;
    finished_at = $realtime;
    last_hop = hop;
  endtask

endmodule
