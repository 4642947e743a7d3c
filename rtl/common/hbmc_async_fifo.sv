// Dual-clock FIFO with Gray pointers

module hbmc_async_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wclk,
    input  logic             wrst_n,
    input  logic             wen,
    input  logic [WIDTH-1:0] wdata,
    output logic             wfull,
    output logic             wfreed,
    output logic             wreset_n,

    input  logic             rclk,
    input  logic             rrst_n,
    input  logic             ren,
    output logic [WIDTH-1:0] rdata,
    output logic             rempty,
    output logic             rreset_n
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic             wlead_q;
    logic             wpend_q;
    logic [1:0]       wgot_q;
    logic             wfollow_q;
    logic             wack_q;
    logic             rlead_q;
    logic             rpend_q;
    logic [1:0]       rgot_q;
    logic             rfollow_q;
    logic             rack_q;
    logic             rlead_w;
    logic             rack_w;
    logic             wlead_r;
    logic             wack_r;
    logic             wraise;
    logic             wexit;
    logic             wclear;
    logic             rraise;
    logic             rexit;
    logic             rclear;
    logic [DEPTH_LOG2:0] wptr_bin;
    logic [DEPTH_LOG2:0] wptr_gray;
    logic [DEPTH_LOG2:0] rptr_bin;
    logic [DEPTH_LOG2:0] rptr_gray;
    logic [DEPTH_LOG2:0] rptr_gray_w;
    logic [DEPTH_LOG2:0] wptr_gray_r;
    logic [DEPTH_LOG2:0] rptr_bin_w;
    logic [DEPTH_LOG2:0] rptr_bin_w_last;
    logic [DEPTH_LOG2:0] freed_due;
    logic [DEPTH_LOG2:0] freed_left_q;
    logic [DEPTH_LOG2:0] wptr_bin_next;
    logic [DEPTH_LOG2:0] rptr_bin_next;
    logic             write_fire;
    logic             read_fire;
    logic [WIDTH-1:0] storage [DEPTH];

    // Reset hand-over
    // A reset of either side clears the whole FIFO. The side whose own reset
    // came leads: it holds the other side in reset through a synchronizer,
    // and the other side follows, clears its pointer and confirms through a
    // synchronizer back. Until that confirmation the leading side keeps its
    // pointer, so that the other side never sees it move while it may still
    // read or write. The leading side clears its pointer one edge after the
    // confirmation arrives, drops its lead one edge later if the other
    // side's pointer then reads 0, and leaves reset. The following side
    // leaves reset one edge after it sees the lead fall, by when it sees the
    // leading side's pointer at 0, as the crossings' delay is held within one
    // period. A side raises a new lead only once the other side has dropped
    // its confirmation of the last one, so every confirmation belongs to the
    // lead that it ends, and it stays in reset while it waits.
    hbmc_sync #(.WIDTH(2)) u_r_to_w (.clk(wclk), .d({rlead_q, rack_q}), .q({rlead_w, rack_w}));
    hbmc_sync #(.WIDTH(2)) u_w_to_r (.clk(rclk), .d({wlead_q, wack_q}), .q({wlead_r, wack_r}));

    // Write side: lead, a reset waiting to lead, confirmation in two steps,
    // follow and its confirmation
    assign wraise = (~wrst_n | wpend_q) & ~rack_w;
    assign wexit  = wrst_n & ~wpend_q & wgot_q[1] & (rptr_gray_w == '0);
    assign wclear = wfollow_q | wgot_q[0];

    always_ff @(posedge wclk) begin
        wlead_q   <= wraise | (wlead_q & ~wexit);
        wpend_q   <= ~wrst_n | (wpend_q & ~wlead_q);
        wgot_q[0] <= wrst_n & wlead_q & (wgot_q[0] | rack_w);
        wgot_q[1] <= wrst_n & wlead_q & wgot_q[0];
        wfollow_q <= wrst_n & rlead_w;
        wack_q    <= wfollow_q;
    end

    assign wreset_n = wrst_n & ~wpend_q & ~wlead_q & ~wfollow_q;

    // Read side: the same
    assign rraise = (~rrst_n | rpend_q) & ~wack_r;
    assign rexit  = rrst_n & ~rpend_q & rgot_q[1] & (wptr_gray_r == '0);
    assign rclear = rfollow_q | rgot_q[0];

    always_ff @(posedge rclk) begin
        rlead_q   <= rraise | (rlead_q & ~rexit);
        rpend_q   <= ~rrst_n | (rpend_q & ~rlead_q);
        rgot_q[0] <= rrst_n & rlead_q & (rgot_q[0] | wack_r);
        rgot_q[1] <= rrst_n & rlead_q & rgot_q[0];
        rfollow_q <= rrst_n & wlead_r;
        rack_q    <= rfollow_q;
    end

    assign rreset_n = rrst_n & ~rpend_q & ~rlead_q & ~rfollow_q;

    // Write side
    assign write_fire    = wen & ~wfull & wreset_n;
    assign wptr_bin_next = wptr_bin + 1'b1;

    always_ff @(posedge wclk) begin
        if (wclear) begin
            wptr_bin  <= '0;
            wptr_gray <= '0;
        end else if (write_fire) begin
            wptr_bin  <= wptr_bin_next;
            wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
        end
    end

    hbmc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rptr_to_w (.clk(wclk), .d(rptr_gray), .q(rptr_gray_w));

    assign wfull = (wptr_gray == {~rptr_gray_w[DEPTH_LOG2:DEPTH_LOG2-1], rptr_gray_w[DEPTH_LOG2-2:0]});

    // Count freed entries on the write side
    // The read pointer's bits may reach the synchronizer with skew, up to the
    // crossing's bound, so one edge can see the pointer move by more than one
    // entry. With that bound within one period of the read clock, bits that
    // changed at successive read edges arrive in order, and each reading is a
    // pointer that the read side has held. The write side counts the entries
    // between successive readings and pulses wfreed once per cycle for each
    // of them.
    always_comb begin
        rptr_bin_w[DEPTH_LOG2] = rptr_gray_w[DEPTH_LOG2];
        for (int b = DEPTH_LOG2 - 1; b >= 0; b--) begin
            rptr_bin_w[b] = rptr_bin_w[b + 1] ^ rptr_gray_w[b];
        end
    end

    assign freed_due = freed_left_q + (rptr_bin_w - rptr_bin_w_last);

    always_ff @(posedge wclk) begin
        if (!wreset_n) begin
            rptr_bin_w_last <= '0;
            freed_left_q    <= '0;
            wfreed          <= 1'b0;
        end else begin
            rptr_bin_w_last <= rptr_bin_w;
            freed_left_q    <= freed_due - {{DEPTH_LOG2{1'b0}}, (freed_due != '0)};
            wfreed          <= (freed_due != '0);
        end
    end

    // Storage, one enable per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_load;
        logic [WIDTH-1:0] entry_data;

        assign entry_load = write_fire && (wptr_bin[DEPTH_LOG2-1:0] == entry);

        always_ff @(posedge wclk) begin
            if (entry_load) begin
                entry_data <= wdata;
            end
        end

        assign storage[entry] = entry_data;
    end

    // Read side
    assign read_fire     = ren & ~rempty & rreset_n;
    assign rptr_bin_next = rptr_bin + 1'b1;

    always_ff @(posedge rclk) begin
        if (rclear) begin
            rptr_bin  <= '0;
            rptr_gray <= '0;
        end else if (read_fire) begin
            rptr_bin  <= rptr_bin_next;
            rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
        end
    end

    hbmc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wptr_to_r (.clk(rclk), .d(wptr_gray), .q(wptr_gray_r));

    assign rempty = (rptr_gray == wptr_gray_r) | ~rreset_n;
    assign rdata  = storage[rptr_bin[DEPTH_LOG2-1:0]];

endmodule
