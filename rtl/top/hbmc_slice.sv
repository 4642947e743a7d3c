// Join slice

module hbmc_slice #(
    parameter int SLOT_FIFO_DEPTH = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        check_rst_n,  // reset pin, read only by the checks
    input  logic        pclk_reset_n_raw,

    // Configuration
    input  logic [1:0]  retry_limit,
    input  logic [15:0] drain_cycles,

    // Grant from the crossbar
    input  logic        grant_valid,
    input  logic [1:0]  grant_kind,
    input  logic [5:0]  grant_slot,
    input  logic [2:0]  grant_port,
    input  logic [31:0] grant_host,
    input  logic        grant_write,
    input  logic [1:0]  grant_mask,
    input  logic [4:0]  grant_bank,
    input  logic [14:0] grant_row,
    input  logic [4:0]  grant_col,

    // Slots, replays, credits and channel state to the crossbar, each from
    // a register here; the crossbar registers each once more at the centre
    output logic        slot_push,
    output logic [5:0]  slot_push_id,
    output logic        replay_req,
    output logic        replay_cancel,
    output logic        chan_open,
    output logic        chan_reset_slice,
    output logic        credit_return_slice,

    // Line to the partition
    output logic        line_valid,
    output logic        line_write,
    output logic [1:0]  line_mask,
    output logic [5:0]  line_slot,
    output logic [4:0]  line_bank,
    output logic [14:0] line_row,
    output logic [4:0]  line_col,
    input  logic        line_credit,
    input  logic        line_open,
    input  logic        line_idle,

    // Events from the completion capture
    input  logic        event_valid,
    input  logic [1:0]  event_write_valid,
    input  logic [11:0] event_write_slot,
    input  logic [1:0]  event_ecc_valid,
    input  logic [11:0] event_ecc_slot,
    input  logic [1:0]  event_ecc_ok,
    input  logic        reads_idle,

    // Release port
    output logic        rel_valid,
    input  logic        rel_ready,
    output logic [5:0]  rel_slot,
    output logic [2:0]  rel_port,
    output logic [31:0] rel_host,
    output logic        rel_write,
    output logic [1:0]  rel_mask,
    output logic [1:0]  rel_status,

    // Status
    output logic        draining
);

    localparam logic [1:0] KIND_LINE    = 2'd0;
    localparam logic [1:0] KIND_ERROR   = 2'd1;
    localparam logic [1:0] KIND_REPLAY  = 2'd3;

    localparam logic [1:0] STATUS_OK      = 2'd0;
    localparam logic [1:0] STATUS_ERROR   = 2'd2;
    localparam logic [1:0] STATUS_ABORTED = 2'd3;

    localparam int POOL_BITS = $clog2(SLOT_FIFO_DEPTH + 1);

    function automatic logic [63:0] one_hot(input logic [5:0] index);
        one_hot = 64'd1 << index;
    endfunction

    function automatic logic [2:0] context_parity(input logic [60:0] bits);
        context_parity = {^bits[60:42], ^bits[41:21], ^bits[20:0]};
    endfunction

    // Synchronize the channel reset
    logic pclk_reset_n_sync;
    logic chan_reset;
    logic chan_reset_last;
    logic chan_abort;

    hbmc_sync #(.WIDTH(1)) u_pclk_reset_sync (
        .clk (clk),
        .d   (pclk_reset_n_raw),
        .q   (pclk_reset_n_sync)
    );

    assign chan_reset = ~pclk_reset_n_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_reset_last <= 1'b0;
        end else begin
            chan_reset_last <= chan_reset;
        end
    end

    assign chan_abort = chan_reset & ~chan_reset_last;

    // Send the reset view and the partition's credits to the crossbar
    // Each leaves from a register of its own here, beside the slice and the
    // partition, and has a whole cycle for the wire to the centre. The
    // crossbar holds the queue credit full while its copy of the reset view
    // is up.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_reset_slice    <= 1'b0;
            credit_return_slice <= 1'b0;
        end else begin
            chan_reset_slice    <= chan_reset;
            credit_return_slice <= line_credit;
        end
    end

    // Drain after a pclk reset
    // Reload the count for as long as the reset is seen. The interval then
    // starts when the reset ends.
    logic [15:0] drain_count;
    logic [15:0] drain_count_next;
    logic        drain_active;
    logic        drain_load;

    assign drain_count_next = chan_reset ? drain_cycles : drain_count - 16'(drain_active);

    assign drain_load = ~rst_n | chan_reset | drain_active;

    always_ff @(posedge clk) begin
        if (drain_load) begin
            if (!rst_n) begin
                drain_count  <= 16'd0;
                drain_active <= 1'b0;
            end else begin
                drain_count  <= drain_count_next;
                drain_active <= (drain_count_next != 16'd0);
            end
        end
    end

    // Drain after an fclk reset
    // Wait for eight idle cycles in a row, because a read tag issued just
    // before the flush reaches the capture's counter a few cycles after the
    // partition shows its queues empty.
    logic [2:0] idle_count;
    logic       fclk_draining;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_count    <= 3'd0;
            fclk_draining <= 1'b1;
        end else begin
            if (!(line_idle & reads_idle)) begin
                idle_count <= 3'd0;
            end else if (idle_count != 3'd7) begin
                idle_count <= idle_count + 3'd1;
            end

            if (line_idle & reads_idle & (idle_count == 3'd7)) begin
                fclk_draining <= 1'b0;
            end
        end
    end

    // Open the channel
    // chan_open leaves out the top's ENABLE. The crossbar and STATUS add it at
    // the centre, where the ports take it too, so a request that a port
    // accepts once ENABLE is set finds the channel open at its grant.
    logic closed;

    assign closed   = chan_reset | drain_active | fclk_draining;
    assign draining = fclk_draining | (drain_active & ~chan_reset);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_open <= 1'b0;
        end else begin
            chan_open <= line_open & ~closed;
        end
    end

    // Gather slot state
    logic [63:0]      free_vec;
    logic [63:0]      pushed_vec;
    logic [63:0]      busy_vec;
    logic [63:0]      complete_vec;
    logic [63:0][1:0] pending_vec;
    logic [63:0]      replay_candidate_vec;
    logic [63:0]      write_seen_vec;
    logic [63:0][1:0] mask_vec;
    logic [63:0][1:0] status_vec;

    // Decode the grant
    // A line granted while the slice sees the channel in reset or draining is
    // aborted here, whatever the crossbar's view, which follows the slice by
    // two edges. So no line reaches a queue that is in reset or has just
    // left it, however short the reset.
    logic       grant_replay;
    logic       allocate;
    logic       allocate_line;
    logic [1:0] allocate_status;
    logic       write_granted;

    assign grant_replay    = grant_valid & (grant_kind == KIND_REPLAY);
    assign allocate        = grant_valid & (grant_kind != KIND_REPLAY);
    assign allocate_line   = grant_valid & (grant_kind == KIND_LINE) & ~closed;
    assign write_granted   = allocate_line & grant_write;
    assign allocate_status = (grant_kind == KIND_ERROR) ? STATUS_ERROR
                           : (allocate_line ? STATUS_OK : STATUS_ABORTED);

    // Offer free slots to the crossbar
    // Mask the slot found last cycle from this cycle's search. A new slot
    // can then be offered on every edge. The pool counts the slots offered
    // and not yet granted, in the crossbar's FIFO or on their way to it, and
    // never exceeds the FIFO's depth.
    logic                 free_found_valid;
    logic [5:0]           free_found_index;
    logic [POOL_BITS-1:0] pool_count;
    logic                 push_now;
    logic                 push_id_load;

    hbmc_slice_find u_free_find (
        .clk         (clk),
        .rst_n       (rst_n),
        .candidates  (free_vec & ~(one_hot(free_found_index) & {64{free_found_valid}})),
        .found_valid (free_found_valid),
        .found_index (free_found_index)
    );

    assign push_now = free_found_valid & ((pool_count - POOL_BITS'(allocate)) < POOL_BITS'(SLOT_FIFO_DEPTH));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pool_count <= '0;
            slot_push  <= 1'b0;
        end else begin
            pool_count <= pool_count + POOL_BITS'(push_now) - POOL_BITS'(allocate);
            slot_push  <= push_now;
        end
    end

    assign push_id_load = push_now;

    always_ff @(posedge clk) begin
        if (push_id_load) begin
            slot_push_id <= free_found_index;
        end
    end

    // Match completion events to slots
    logic              event_accept;
    logic [1:0][63:0]  write_tag_hits;
    logic [1:0][63:0]  ecc_hits;

    assign event_accept = event_valid & ~closed;

    for (genvar h = 0; h < 2; h++) begin : g_event_half
        assign write_tag_hits[h] = one_hot(event_write_slot[6*h +: 6])
                                 & {64{event_accept & event_write_valid[h]}};
        assign ecc_hits[h]       = one_hot(event_ecc_slot[6*h +: 6])
                                 & {64{event_accept & event_ecc_valid[h]}};
    end

    // Store the slot context
    logic        sram_read_enable;
    logic [5:0]  sram_read_addr;
    logic [63:0] sram_read_data;
    logic [60:0] grant_context;

    assign grant_context = {grant_col, grant_row, grant_bank, grant_write, grant_port, grant_host};

    hbmc_sram_64x64 u_sram (
        .clk          (clk),
        .write_enable (allocate),
        .write_addr   (grant_slot),
        .write_data   ({context_parity(grant_context), grant_context}),
        .read_enable  (sram_read_enable),
        .read_addr    (sram_read_addr),
        .read_data    (sram_read_data)
    );

    // Replay failed halves one at a time
    logic        replay_found_valid;
    logic [5:0]  replay_found_index;
    logic        replay_busy;
    logic        replay_pick;
    logic        replay_reading;
    logic        replay_waiting;
    logic        replay_waiting_next;
    logic [5:0]  replay_slot;
    logic        replay_half;
    logic        replay_write_seen;
    logic [4:0]  replay_bank;
    logic [14:0] replay_row;
    logic [4:0]  replay_col;
    logic        replay_live;
    logic        replay_send;
    logic        replay_drop;
    logic        replay_slot_load;
    logic        replay_address_load;

    assign replay_busy = replay_reading | replay_waiting;

    hbmc_slice_find u_replay_find (
        .clk         (clk),
        .rst_n       (rst_n),
        .candidates  (replay_candidate_vec & ~(one_hot(replay_slot) & {64{replay_busy}})),
        .found_valid (replay_found_valid),
        .found_index (replay_found_index)
    );

    assign replay_pick = replay_found_valid & ~replay_busy & ~chan_reset;

    // Ask until the grant arrives
    // The crossbar registers the request twice and ignores it for three
    // cycles after a grant, so holding it until the grant is seen is safe.
    assign replay_waiting_next = (replay_reading | (replay_waiting & ~grant_replay)) & ~chan_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_reading <= 1'b0;
            replay_waiting <= 1'b0;
            replay_req     <= 1'b0;
        end else begin
            replay_reading <= replay_pick;
            replay_waiting <= replay_waiting_next;
            replay_req     <= replay_waiting_next;
        end
    end

    assign replay_slot_load = replay_pick;

    always_ff @(posedge clk) begin
        if (replay_slot_load) begin
            replay_slot <= replay_found_index;
            replay_half <= ~pending_vec[replay_found_index][0];
        end
    end

    // Track writes granted while the replay waits
    always_ff @(posedge clk) begin
        if (replay_pick) begin
            replay_write_seen <= write_seen_vec[replay_found_index] | write_granted;
        end else begin
            replay_write_seen <= replay_write_seen | write_granted;
        end
    end

    assign replay_address_load = replay_reading;

    always_ff @(posedge clk) begin
        if (replay_address_load) begin
            replay_bank <= sram_read_data[40:36];
            replay_row  <= sram_read_data[55:41];
            replay_col  <= sram_read_data[60:56];
        end
    end

    // Send or cancel the granted replay
    // A cancelled replay sends no line. replay_cancel tells the crossbar to
    // take back the queue credit that the grant spent.
    assign replay_live = grant_replay & replay_waiting & ~chan_reset;
    assign replay_send = replay_live & ~replay_write_seen;
    assign replay_drop = replay_live & replay_write_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_cancel <= 1'b0;
        end else begin
            replay_cancel <= replay_drop;
        end
    end

    // Release complete slots
    // A release read waits on the SRAM output until the output buffer takes
    // it, and the buffer takes it whenever its second entry is free.
    logic       release_found_valid;
    logic [5:0] release_found_index;
    logic       release_issue;
    logic       release_take;
    logic       release_data_valid;
    logic [5:0] release_data_slot;
    logic       release_data_load;
    logic       out_valid;
    logic       skid_valid;
    logic [5:0] skid_slot;
    logic       done_valid;
    logic [5:0] done_slot;

    logic [63:0] release_waiting;
    logic [63:0] release_above;
    logic [63:0] release_candidates;
    logic [5:0]  release_last;

    // Leave out every slot on its way to the port, and the slot that went
    // out at the last edge, which is freed one edge after its transfer.
    assign release_waiting = complete_vec
                           & ~(one_hot(release_found_index) & {64{release_found_valid}})
                           & ~(one_hot(release_data_slot) & {64{release_data_valid}})
                           & ~(one_hot(rel_slot) & {64{out_valid}})
                           & ~(one_hot(skid_slot) & {64{skid_valid}})
                           & ~(one_hot(done_slot) & {64{done_valid}});

    // Search above the slot read last, then wrap. A plain find-first lets
    // low slots that are aborted and refilled at once starve the high ones.
    assign release_above      = release_waiting & ({64{1'b1}} << (release_last + 7'd1));
    assign release_candidates = (|release_above) ? release_above : release_waiting;

    hbmc_slice_find u_release_find (
        .clk         (clk),
        .rst_n       (rst_n),
        .candidates  (release_candidates),
        .found_valid (release_found_valid),
        .found_index (release_found_index)
    );

    // Read, replays first
    // The read is issued from registers alone, so rel_ready never reaches
    // the SRAM. A parked read is dropped when a replay takes the read port,
    // and its slot is found again later.
    assign release_issue = release_found_valid & ~replay_pick
                         & (~release_data_valid | release_take);

    assign sram_read_enable = replay_pick | release_issue;
    assign sram_read_addr   = replay_pick ? replay_found_index : release_found_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_data_valid <= 1'b0;
        end else begin
            release_data_valid <= release_issue | (release_data_valid & ~release_take & ~replay_pick);
        end
    end

    assign release_data_load = release_issue;

    always_ff @(posedge clk) begin
        if (release_data_load) begin
            release_data_slot <= release_found_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_last <= 6'd63;
        end else if (release_data_load) begin
            release_last <= release_found_index;
        end
    end

    // Buffer the release port
    hbmc_release_buffer u_release_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (release_data_valid),
        .in_take    (release_take),
        .in_slot    (release_data_slot),
        .in_port    (sram_read_data[34:32]),
        .in_host    (sram_read_data[31:0]),
        .in_write   (sram_read_data[35]),
        .in_mask    (mask_vec[release_data_slot]),
        .in_status  (status_vec[release_data_slot]),
        .rel_valid  (rel_valid),
        .rel_ready  (rel_ready),
        .rel_slot   (rel_slot),
        .rel_port   (rel_port),
        .rel_host   (rel_host),
        .rel_write  (rel_write),
        .rel_mask   (rel_mask),
        .rel_status (rel_status),
        .out_valid  (out_valid),
        .skid_valid (skid_valid),
        .skid_slot  (skid_slot),
        .done_valid (done_valid),
        .done_slot  (done_slot)
    );

    // Update the slots
    logic [63:0] allocate_hits;
    logic [63:0] push_hits;
    logic [63:0] release_hits;
    logic [63:0] replay_hits;
    logic [1:0]  replay_clear;

    assign allocate_hits = one_hot(grant_slot) & {64{allocate}};
    assign push_hits     = one_hot(free_found_index) & {64{push_now}};
    assign release_hits  = one_hot(done_slot) & {64{done_valid}};
    assign replay_hits   = one_hot(replay_slot) & {64{replay_live}};
    assign replay_clear  = {replay_half, ~replay_half};

    for (genvar s = 0; s < 64; s++) begin : g_slot
        hbmc_slice_slot u_slot (
            .clk              (clk),
            .rst_n            (rst_n),
            .push             (push_hits[s]),
            .allocate         (allocate_hits[s]),
            .allocate_line    (allocate_line),
            .allocate_status  (allocate_status),
            .allocate_write   (grant_write),
            .allocate_mask    (grant_mask),
            .retry_limit      (retry_limit),
            .release_done     (release_hits[s]),
            .write_granted    (write_granted),
            .chan_abort       (chan_abort),
            .write_tag        ({write_tag_hits[1][s], write_tag_hits[0][s]}),
            .ecc_hit          ({ecc_hits[1][s], ecc_hits[0][s]}),
            .ecc_ok           (event_ecc_ok),
            .replay_hit       (replay_hits[s]),
            .replay_clear     (replay_clear),
            .replay_cancel    (replay_drop),
            .free             (free_vec[s]),
            .pushed           (pushed_vec[s]),
            .busy             (busy_vec[s]),
            .complete         (complete_vec[s]),
            .replay_candidate (replay_candidate_vec[s]),
            .replay_pending   (pending_vec[s]),
            .write_seen       (write_seen_vec[s]),
            .mask             (mask_vec[s]),
            .status           (status_vec[s])
        );
    end

    // Load the line register
    logic line_load;
    logic line_valid_q;

    assign line_load = allocate_line | replay_send;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid_q <= 1'b0;
        end else begin
            line_valid_q <= line_load;
        end
    end

    always_ff @(posedge clk) begin
        if (line_load) begin
            if (allocate_line) begin
                line_write <= grant_write;
                line_mask  <= grant_mask;
                line_slot  <= grant_slot;
                line_bank  <= grant_bank;
                line_row   <= grant_row;
                line_col   <= grant_col;
            end else begin
                line_write <= 1'b0;
                line_mask  <= {replay_half, ~replay_half};
                line_slot  <= replay_slot;
                line_bank  <= replay_bank;
                line_row   <= replay_row;
                line_col   <= replay_col;
            end
        end
    end

    assign line_valid = line_valid_q & rst_n;

    // Check the slot protocol
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) pool_count <= POOL_BITS'(SLOT_FIFO_DEPTH))
        else $error("slice: more slots offered than the crossbar's FIFO holds");
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !allocate || pushed_vec[grant_slot])
        else $error("slice: grant of slot %0d that was not offered", grant_slot);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                     !(allocate && sram_read_enable && grant_slot == sram_read_addr))
        else $error("slice: SRAM read and write of slot %0d in one cycle", grant_slot);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                     !(out_valid && rel_ready) || (busy_vec[rel_slot] && complete_vec[rel_slot]))
        else $error("slice: release of slot %0d that is not complete", rel_slot);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                     !release_take || (busy_vec[release_data_slot] && complete_vec[release_data_slot]))
        else $error("slice: release read of slot %0d that is not complete", release_data_slot);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                     !(release_take || replay_reading)
                     || (sram_read_data[63:61] == context_parity(sram_read_data[60:0])))
        else $error("slice: SRAM parity error");
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                     !grant_replay || chan_reset || replay_waiting)
        else $error("slice: replay grant without a replay request");

endmodule
