// Register ring unit bench

`timescale 1ps/1ps

module hbmc_ring_tb;

    localparam int NODES = 3;

    localparam logic [11:0] ADDR_CTRL    = 12'h000;
    localparam logic [11:0] ADDR_TIMING0 = 12'h001;
    localparam logic [11:0] ADDR_TIMING1 = 12'h002;
    localparam logic [11:0] ADDR_TIMING2 = 12'h003;
    localparam logic [11:0] ADDR_TIMING3 = 12'h004;
    localparam logic [11:0] ADDR_REFRESH = 12'h005;
    localparam logic [11:0] ADDR_STATUS  = 12'h006;

    localparam logic [31:0] DEFAULT_CTRL    = 32'h0000_0002;
    localparam logic [31:0] DEFAULT_TIMING0 = 32'h041b_0c0c;
    localparam logic [31:0] DEFAULT_TIMING1 = 32'h0d03_0210;
    localparam logic [31:0] DEFAULT_TIMING2 = 32'h0806_0201;
    localparam logic [31:0] DEFAULT_TIMING3 = 32'h0190_8004;
    localparam logic [31:0] DEFAULT_REFRESH = 32'h0040_0061;

    // Clocks
    // The register clock is not a divisor of rclk, so the handshake phase
    // drifts from one access to the next.
    logic rclk         = 1'b0;
    logic regclk_free  = 1'b0;
    logic regclk_run   = 1'b1;
    logic regclk;

    always #2500 rclk = ~rclk;
    always #650 regclk_free = ~regclk_free;

    assign regclk = regclk_free & regclk_run;

    // Resets
    logic             rst_rclk_n = 1'b0;
    logic [NODES-1:0] rst_reg_n  = '0;
    logic             ring_rst_n;

    hbmc_reset_sync u_ring_reset (
        .clk       (rclk),
        .rst_in_n  (rst_rclk_n),
        .test_mode (1'b0),
        .rst_out_n (ring_rst_n)
    );

    // Ring segments
    // Segment n feeds node n, and segment NODES is the ring output.
    logic        seg_valid [NODES+1];
    logic        seg_write [NODES+1];
    logic        seg_ack   [NODES+1];
    logic [15:0] seg_addr  [NODES+1];
    logic [31:0] seg_data  [NODES+1];

    // Nodes and register blocks
    for (genvar n = 0; n < NODES; n++) begin : g_node
        logic        reg_rst_n;
        logic        req;
        logic        write;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic        ack;
        logic [31:0] rdata;

        hbmc_reset_sync u_reg_reset (
            .clk       (regclk),
            .rst_in_n  (rst_reg_n[n]),
            .test_mode (1'b0),
            .rst_out_n (reg_rst_n)
        );

        hbmc_ring_node u_node (
            .clk       (rclk),
            .rst_n     (ring_rst_n),
            .in_valid  (seg_valid[n]),
            .in_write  (seg_write[n]),
            .in_ack    (seg_ack[n]),
            .in_addr   (seg_addr[n]),
            .in_data   (seg_data[n]),
            .out_valid (seg_valid[n+1]),
            .out_write (seg_write[n+1]),
            .out_ack   (seg_ack[n+1]),
            .out_addr  (seg_addr[n+1]),
            .out_data  (seg_data[n+1]),
            .reg_req   (req),
            .reg_write (write),
            .reg_addr  (addr),
            .reg_wdata (wdata),
            .reg_ack   (ack),
            .reg_rdata (rdata)
        );

        hbmc_chan_regs u_regs (
            .clk        (regclk),
            .rst_n      (reg_rst_n),
            .req        (req),
            .write      (write),
            .addr       (addr),
            .wdata      (wdata),
            .ack        (ack),
            .rdata      (rdata),
            .enable     (),
            .refresh_en (),
            .t_rcd      (),
            .t_rp       (),
            .t_ras      (),
            .t_rtp      (),
            .t_wr       (),
            .t_rrd_s    (),
            .t_rrd_l    (),
            .t_faw      (),
            .t_ccd_s    (),
            .t_ccd_l    (),
            .t_wtr_s    (),
            .t_wtr_l    (),
            .t_rtw      (),
            .t_rfc      (),
            .recovery   (),
            .t_refi     (),
            .age_limit  (),
            .occupancy0 (6'(3 * n + 1)),
            .occupancy1 (6'(40 - n)),
            .recovering (n == 1)
        );
    end

    // Result counters
    int passed = 0;
    int failed = 0;
    int section_passed = 0;
    int section_failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("  FAIL  %s", what);
        end
    endfunction

    // Close the previous section with its tally and open the next
    function automatic void section(input string name);
        if (section_passed + section_failed != passed + failed) begin
            $display("  %0d checks, %0d failed", passed + failed - section_passed - section_failed,
                     failed - section_failed);
        end
        section_passed = passed;
        section_failed = failed;
        if (name != "") begin
            $display("[ring] %s", name);
        end
    endfunction

    // Count every packet at the ring output
    int packets_out = 0;

    always @(negedge rclk) begin
        if (seg_valid[NODES]) begin
            packets_out++;
        end
    end

    // Packet seen at the ring output
    logic        got_valid;
    logic        got_write;
    logic        got_ack;
    logic [15:0] got_addr;
    logic [31:0] got_data;
    int          got_edges;

    // Drive one packet into the ring for one cycle
    task automatic send(input logic write, input logic ack, input logic [3:0] hop,
                        input logic [11:0] addr, input logic [31:0] data);
        @(negedge rclk);
        seg_valid[0] = 1'b1;
        seg_write[0] = write;
        seg_ack[0]   = ack;
        seg_addr[0]  = {hop, addr};
        seg_data[0]  = data;
        @(negedge rclk);
        seg_valid[0] = 1'b0;
        got_edges    = 1;
        got_valid    = seg_valid[NODES];
    endtask

    // Wait up to limit rclk cycles for a packet at the ring output
    task automatic wait_packet(input int limit);
        while (!got_valid && got_edges < limit) begin
            @(negedge rclk);
            got_edges++;
            got_valid = seg_valid[NODES];
        end
        got_write = seg_write[NODES];
        got_ack   = seg_ack[NODES];
        got_addr  = seg_addr[NODES];
        got_data  = seg_data[NODES];
    endtask

    // Send a packet and take the one packet that comes back
    task automatic transfer(input logic write, input logic ack, input logic [3:0] hop,
                            input logic [11:0] addr, input logic [31:0] data);
        int packets_before;
        packets_before = packets_out;
        send(write, ack, hop, addr, data);
        wait_packet(100);
        repeat (10) @(negedge rclk);
        check(got_valid, $sformatf("packet hop %0d addr 0x%03x returns", hop, addr));
        check(packets_out == packets_before + 1, "exactly one packet at the ring output");
    endtask

    task automatic reg_read(input int node, input logic [11:0] addr, output logic [31:0] data);
        transfer(1'b0, 1'b0, 4'(node), addr, 32'hdead_beef);
        check(got_ack == 1'b1, $sformatf("node %0d read 0x%03x acknowledged", node, addr));
        data = got_data;
    endtask

    task automatic reg_write(input int node, input logic [11:0] addr, input logic [31:0] data);
        transfer(1'b1, 1'b0, 4'(node), addr, data);
        check(got_ack == 1'b1 && got_write == 1'b1 && got_data == data,
              $sformatf("node %0d write 0x%03x acknowledged with its data", node, addr));
    endtask

    task automatic expect_read(input int node, input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        reg_read(node, addr, data);
        check(data == expected,
              $sformatf("node %0d reg 0x%03x reads 0x%08x (expected 0x%08x)", node, addr, data, expected));
    endtask

    // Tests
    logic [31:0] saved [7];
    logic [31:0] value;

    initial begin
        seg_valid[0] = 1'b0;
        seg_write[0] = 1'b0;
        seg_ack[0]   = 1'b0;
        seg_addr[0]  = '0;
        seg_data[0]  = '0;

        // Leave reset
        repeat (4) @(negedge rclk);
        rst_rclk_n = 1'b1;
        rst_reg_n  = '1;
        repeat (4) @(negedge rclk);

        section("read defaults on every node");
        for (int n = 0; n < NODES; n++) begin
            expect_read(n, ADDR_CTRL, DEFAULT_CTRL);
            expect_read(n, ADDR_TIMING0, DEFAULT_TIMING0);
            expect_read(n, ADDR_TIMING1, DEFAULT_TIMING1);
            expect_read(n, ADDR_TIMING2, DEFAULT_TIMING2);
            expect_read(n, ADDR_TIMING3, DEFAULT_TIMING3);
            expect_read(n, ADDR_REFRESH, DEFAULT_REFRESH);
        end

        section("read status on every node");
        for (int n = 0; n < NODES; n++) begin
            expect_read(n, ADDR_STATUS, {15'd0, n == 1, 2'd0, 6'(40 - n), 2'd0, 6'(3 * n + 1)});
        end

        section("write and read back");
        reg_write(1, ADDR_TIMING1, 32'h0a0b_0c0d);
        expect_read(1, ADDR_TIMING1, 32'h0a0b_0c0d);
        expect_read(0, ADDR_TIMING1, DEFAULT_TIMING1);
        expect_read(2, ADDR_TIMING1, DEFAULT_TIMING1);
        reg_write(2, ADDR_TIMING3, 32'hfedc_ba98);
        expect_read(2, ADDR_TIMING3, 32'hfedc_ba18);
        reg_write(0, ADDR_CTRL, 32'h0000_0001);
        expect_read(0, ADDR_CTRL, 32'h0000_0001);
        reg_write(2, ADDR_STATUS, 32'hffff_ffff);
        expect_read(2, ADDR_STATUS, {15'd0, 1'b0, 2'd0, 6'd38, 2'd0, 6'd7});

        section("access latency");
        transfer(1'b0, 1'b0, 4'd2, ADDR_TIMING0, 32'd0);
        $display("  access to node 2 took %0d rclk cycles", got_edges);
        check(got_edges <= 20, $sformatf("access to node 2 back in %0d rclk cycles (at most 20)", got_edges));

        section("hop decrement");
        transfer(1'b0, 1'b0, 4'd5, ADDR_TIMING0, 32'h1234_5678);
        check(got_ack == 1'b0, "hop 5 leaves unacknowledged");
        check(got_addr == {4'd2, ADDR_TIMING0}, $sformatf("hop 5 leaves with addr 0x%04x (expected 0x2001)", got_addr));
        check(got_data == 32'h1234_5678 && got_write == 1'b0, "hop 5 keeps data and write bit");
        check(got_edges == NODES, $sformatf("hop 5 passes in %0d cycles (expected %0d)", got_edges, NODES));
        transfer(1'b1, 1'b0, 4'd15, ADDR_CTRL, 32'h0000_0001);
        check(got_ack == 1'b0 && got_addr == {4'd12, ADDR_CTRL} && got_write == 1'b1,
              "hop 15 write leaves unacknowledged with hop 12");
        expect_read(0, ADDR_CTRL, 32'h0000_0001);
        expect_read(1, ADDR_CTRL, DEFAULT_CTRL);
        expect_read(2, ADDR_CTRL, DEFAULT_CTRL);

        section("pass-through of acknowledged packets");
        transfer(1'b0, 1'b1, 4'd0, ADDR_CTRL, 32'hcafe_f00d);
        check(got_ack == 1'b1 && got_addr == {4'd0, ADDR_CTRL} && got_data == 32'hcafe_f00d,
              "acknowledged hop 0 read passes unchanged");
        check(got_edges == NODES, $sformatf("acknowledged packet passes in %0d cycles", got_edges));
        transfer(1'b1, 1'b1, 4'd1, ADDR_TIMING1, 32'h0101_0101);
        check(got_ack == 1'b1 && got_addr == {4'd1, ADDR_TIMING1} && got_data == 32'h0101_0101 && got_write,
              "acknowledged hop 1 write passes unchanged");
        expect_read(1, ADDR_TIMING1, 32'h0a0b_0c0d);

        section("unknown address");
        expect_read(0, 12'h123, 32'd0);
        expect_read(2, 12'hfff, 32'd0);
        for (int a = 0; a < 7; a++) begin
            reg_read(2, 12'(a), saved[a]);
        end
        reg_write(2, 12'h007, 32'hffff_ffff);
        reg_write(2, 12'h801, 32'h0000_0000);
        for (int a = 0; a < 7; a++) begin
            expect_read(2, 12'(a), saved[a]);
        end

        section("register domain in reset");
        rst_reg_n[1] = 1'b0;
        repeat (2) @(negedge rclk);
        send(1'b0, 1'b0, 4'd1, ADDR_TIMING1, 32'd0);
        wait_packet(40);
        check(!got_valid, "read held while node 1's register domain is in reset");
        rst_reg_n[1] = 1'b1;
        got_edges = 0;
        wait_packet(40);
        check(got_valid && got_ack, "held read completes once the reset ends");
        check(got_data == DEFAULT_TIMING1,
              $sformatf("held read returns the default 0x%08x (got 0x%08x)", DEFAULT_TIMING1, got_data));
        repeat (10) @(negedge rclk);
        rst_reg_n[1] = 1'b0;
        send(1'b1, 1'b0, 4'd1, ADDR_TIMING2, 32'h0304_0506);
        wait_packet(40);
        check(!got_valid, "write held while node 1's register domain is in reset");
        rst_reg_n[1] = 1'b1;
        got_edges = 0;
        wait_packet(40);
        check(got_valid && got_ack, "held write completes once the reset ends");
        repeat (10) @(negedge rclk);
        expect_read(1, ADDR_TIMING2, 32'h0304_0506);
        expect_read(0, ADDR_TIMING1, DEFAULT_TIMING1);

        section("ring output falls at once in rclk reset");
        send(1'b0, 1'b0, 4'd9, ADDR_CTRL, 32'd0);
        wait_packet(10);
        check(got_valid, "hop 9 packet at the ring output");
        #100;
        rst_rclk_n = 1'b0;
        #10;
        check(!seg_valid[NODES], "ring_out_valid falls 10 ps after the reset is asserted");
        repeat (5) @(negedge rclk);
        rst_rclk_n = 1'b1;
        repeat (5) @(negedge rclk);

        section("rclk reset in mid-access");
        for (int offset = 0; offset < 8; offset++) begin
            int packets_before;
            int packets_at_reset;
            logic [31:0] old_value;
            logic [31:0] new_value;
            reg_read(2, ADDR_TIMING2, old_value);
            new_value = {4'd0, 4'(offset), 24'h01_0203};
            packets_before = packets_out;
            send(1'b1, 1'b0, 4'd2, ADDR_TIMING2, new_value);
            repeat (offset) @(negedge rclk);
            #(offset * 577);
            rst_rclk_n = 1'b0;
            packets_at_reset = packets_out;
            #10;
            check(!seg_valid[NODES], $sformatf("offset %0d: ring output low in reset", offset));
            repeat (5) @(negedge rclk);
            rst_rclk_n = 1'b1;
            repeat (30) @(negedge rclk);
            check(packets_out == packets_at_reset,
                  $sformatf("offset %0d: no packet after the reset (%0d of 1 left before it)",
                            offset, packets_at_reset - packets_before));
            reg_read(2, ADDR_TIMING2, value);
            if (packets_at_reset == packets_before) begin
                check(value == old_value || value == new_value,
                      $sformatf("offset %0d: lost write left the old or new value (0x%08x)", offset, value));
            end else begin
                check(value == new_value,
                      $sformatf("offset %0d: finished write holds 0x%08x", offset, value));
            end
            reg_write(2, ADDR_TIMING2, 32'h0a09_0807);
            expect_read(2, ADDR_TIMING2, 32'h0a09_0807);
        end
        expect_read(1, ADDR_TIMING2, 32'h0304_0506);
        expect_read(0, ADDR_CTRL, 32'h0000_0001);

        section("rclk reset while the register clock is stopped");
        send(1'b0, 1'b0, 4'd0, ADDR_TIMING0, 32'd0);
        wait (g_node[0].ack);
        @(negedge regclk_free);
        regclk_run = 1'b0;
        @(negedge rclk);
        rst_rclk_n = 1'b0;
        repeat (4) @(negedge rclk);
        rst_rclk_n = 1'b1;
        repeat (3) @(negedge rclk);
        send(1'b0, 1'b0, 4'd0, ADDR_REFRESH, 32'd0);
        wait_packet(20);
        check(!got_valid, "new read waits for the stale acknowledge to fall");
        @(negedge regclk_free);
        regclk_run = 1'b1;
        got_edges = 0;
        wait_packet(40);
        check(got_valid && got_ack, "new read completes once the register clock runs");
        check(got_data == DEFAULT_REFRESH,
              $sformatf("new read returns REFRESH 0x%08x (got 0x%08x)", DEFAULT_REFRESH, got_data));
        repeat (10) @(negedge rclk);
        expect_read(0, ADDR_TIMING1, DEFAULT_TIMING1);

        section("");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ring bench failed");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #50ms;
        section("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "ring bench timed out");
    end

endmodule
