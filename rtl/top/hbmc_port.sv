// Request port stage

module hbmc_port (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             check_rst_n,  // reset pin, read only by the checks

    input  logic             req_valid,
    output logic             req_ready,
    input  logic [57:0]      req_addr,
    input  logic [31:0]      req_host,
    input  logic             req_write,
    input  logic [1:0]       req_mask,
    input  logic [2:0]       req_parity,
    output logic             alloc_valid,
    output logic             alloc_seq,
    output logic [2:0]       alloc_chan,
    output logic [5:0]       alloc_slot,

    input  logic             enable_next,
    input  logic [29:0]      region_base,
    input  logic [4:0]       chan_fold,

    output logic [1:0]       cand_valid,
    output logic [1:0][7:0]  cand_chan_onehot,
    output logic [1:0]       cand_error,
    output logic [1:0][31:0] cand_host,
    output logic [1:0]       cand_write,
    output logic [1:0][1:0]  cand_mask,
    output logic [1:0][4:0]  cand_bank,
    output logic [1:0][14:0] cand_row,
    output logic [1:0][4:0]  cand_col,
    input  logic [1:0]       grant,
    input  logic [1:0][5:0]  grant_slot
);

    logic        ready_q;
    logic        accept;
    logic        input_load;
    logic        input_valid;
    logic        input_valid_next;
    logic [57:0] input_addr;
    logic [31:0] input_host;
    logic        input_write;
    logic [1:0]  input_mask;
    logic [2:0]  input_parity;

    logic [95:0] request_word;
    logic [2:0]  parity_error;
    logic        region_error;
    logic        mask_error;
    logic [2:0]  decode_chan;
    logic        decode_error;

    logic [1:0]        entry_valid;
    logic [1:0]        entry_valid_next;
    logic [1:0][2:0]   entry_chan;
    logic [1:0][7:0]   entry_chan_onehot;
    logic [1:0]        entry_error;
    logic [1:0][31:0]  entry_host;
    logic [1:0]        entry_write;
    logic [1:0][1:0]   entry_mask;
    logic [1:0][4:0]   entry_bank;
    logic [1:0][14:0]  entry_row;
    logic [1:0][4:0]   entry_col;
    logic              oldest;
    logic              youngest;
    logic              both_held;
    logic              same_chan;
    logic              same_chan_next;
    logic [1:0]        bid;
    logic              grant_old;
    logic              grant_young;
    logic              grant_any;
    logic              grant_both;
    logic [1:0]        load;
    logic              move;
    logic [1:0]        held_count;

    logic        alloc_valid_q;
    logic        alloc_load;
    logic        direct;
    logic        buffer_valid;
    logic        buffer_load;
    logic        buffer_source;
    logic [2:0]  buffer_chan;
    logic [5:0]  buffer_slot;

    // Open the port
    assign req_ready = ready_q & rst_n;
    assign accept    = req_valid & req_ready;

    // Input register
    assign input_load = accept;

    always_ff @(posedge clk) begin
        if (input_load) begin
            input_addr   <= req_addr;
            input_host   <= req_host;
            input_write  <= req_write;
            input_mask   <= req_mask;
            input_parity <= req_parity;
        end
    end

    assign input_valid_next = accept | (input_valid & ~move);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
        end
    end

    // Check parity per 32-bit word
    assign request_word = {3'b000, input_mask, input_write, input_host, input_addr};

    for (genvar k = 0; k < 3; k++) begin : g_parity
        assign parity_error[k] = (^request_word[32*k +: 32]) ^ input_parity[k];
    end

    // Check region and mask
    assign region_error = (input_addr[57:28] != region_base);
    assign mask_error   = (input_mask == 2'b00);
    assign decode_error = (|parity_error) | region_error | mask_error;

    // Fold row bits into the channel
    always_comb begin
        decode_chan = input_addr[2:0];
        for (int g = 0; g < 5; g++) begin
            if (chan_fold[g]) begin
                decode_chan = decode_chan ^ input_addr[13 + 3*g +: 3];
            end
        end
    end

    // Choose the bidding entries
    // Both entries bid unless they go to one channel, where only the older
    // bids to keep acceptance order. While a notice waits in the buffer the
    // port holds one entry at most, because the input register refills one
    // entry per edge. So the buffer needs no bid rule of its own.
    assign youngest  = ~oldest;
    assign both_held = entry_valid[0] & entry_valid[1];

    for (genvar k = 0; k < 2; k++) begin : g_bid
        assign bid[k] = entry_valid[k] & ~((youngest == 1'(k)) & both_held & same_chan);
    end

    assign cand_valid       = bid;
    assign cand_chan_onehot = entry_chan_onehot;
    assign cand_error       = entry_error;
    assign cand_host        = entry_host;
    assign cand_write       = entry_write;
    assign cand_mask        = entry_mask;
    assign cand_bank        = entry_bank;
    assign cand_row         = entry_row;
    assign cand_col         = entry_col;

    // Sort the grants by age
    assign grant_old   = grant[oldest];
    assign grant_young = grant[youngest];
    assign grant_any   = grant[0] | grant[1];
    assign grant_both  = grant[0] & grant[1];

    // Move the input register into a free entry
    // An empty port loads the older position. With both entries held, the
    // input register takes a position that a grant frees, the older one when
    // both leave. The grant arrives late, so it enters each term last.
    always_comb begin
        load = 2'b00;
        if (input_valid) begin
            if (!entry_valid[oldest]) begin
                load[oldest] = 1'b1;
            end else if (!both_held) begin
                load[youngest] = 1'b1;
            end else begin
                load[oldest]   = grant_old;
                load[youngest] = grant_young & ~grant_old;
            end
        end
    end

    assign move             = load[0] | load[1];
    assign entry_valid_next = (entry_valid & ~grant) | load;

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic        entry_load;
        logic [2:0]  chan;
        logic [7:0]  chan_onehot;
        logic        error;
        logic [31:0] host;
        logic        write;
        logic [1:0]  mask;
        logic [4:0]  bank;
        logic [14:0] row;
        logic [4:0]  col;

        assign entry_load = load[k];

        always_ff @(posedge clk) begin
            if (entry_load) begin
                chan        <= decode_chan;
                chan_onehot <= 8'd1 << decode_chan;
                error       <= decode_error;
                host        <= input_host;
                write       <= input_write;
                mask        <= input_mask;
                bank        <= {input_addr[10], input_addr[12:11], input_addr[4:3]};
                row         <= input_addr[27:13];
                col         <= input_addr[9:5];
            end
        end

        assign entry_chan[k]        = chan;
        assign entry_chan_onehot[k] = chan_onehot;
        assign entry_error[k]       = error;
        assign entry_host[k]        = host;
        assign entry_write[k]       = write;
        assign entry_mask[k]        = mask;
        assign entry_bank[k]        = bank;
        assign entry_row[k]         = row;
        assign entry_col[k]         = col;
    end

    // Compare the channels at load
    // The comparison is registered when an entry loads, which keeps it out of
    // the bid and arbitration path. Only one entry loads at an edge.
    always_comb begin
        same_chan_next = same_chan;
        if (load[0]) begin
            same_chan_next = (decode_chan == entry_chan[1]);
        end else if (load[1]) begin
            same_chan_next = (decode_chan == entry_chan[0]);
        end
    end

    // Track the oldest entry
    // The pointer turns only when the older entry leaves alone. Then the
    // younger one, or the request loaded into the freed position, is oldest.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            oldest      <= 1'b0;
            same_chan   <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            oldest      <= oldest ^ (grant_old & ~grant_young);
            same_chan   <= same_chan_next;
        end
    end

    // Decide ready for the next cycle
    // Ready is registered one edge ahead, so that it never depends on valid.
    // The port closes when it would hold three requests after the edge. A
    // request whose notice waits in the buffer has left its entry. ENABLE
    // enters at its register's input, so that ready follows a write at the
    // same edge as the register and the port is driven by a flop alone.
    assign held_count = 2'(input_valid) + 2'(entry_valid[0]) + 2'(entry_valid[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= enable_next & (grant_any | ~((held_count == 2'd3) | ((held_count == 2'd2) & accept)));
        end
    end

    // Notice buffer
    // It takes the younger of two grants, or the grant of the only entry
    // while it already holds a notice, which is then the older position. No
    // older request is waiting in either case, so its notice always goes out
    // with alloc_seq 0.
    assign buffer_load   = grant_both | (buffer_valid & grant_any);
    assign buffer_source = buffer_valid ? oldest : youngest;

    always_ff @(posedge clk) begin
        if (buffer_load) begin
            buffer_chan <= entry_chan[buffer_source];
            buffer_slot <= grant_slot[buffer_source];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else begin
            buffer_valid <= buffer_valid ? grant_any : grant_both;
        end
    end

    // Allocation notice
    // A buffered notice goes out first. Otherwise the older granted entry
    // goes out at its grant edge.
    assign alloc_load = buffer_valid | grant_any;
    assign direct     = grant_old ? oldest : youngest;

    always_ff @(posedge clk) begin
        if (alloc_load) begin
            if (buffer_valid) begin
                alloc_seq  <= 1'b0;
                alloc_chan <= buffer_chan;
                alloc_slot <= buffer_slot;
            end else begin
                alloc_seq  <= grant_young & ~grant_old;
                alloc_chan <= entry_chan[direct];
                alloc_slot <= grant_slot[direct];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_valid_q <= 1'b0;
        end else begin
            alloc_valid_q <= alloc_load;
        end
    end

    assign alloc_valid = alloc_valid_q & rst_n;

    // Checks
    // Implications are written as plain expressions, because the synthesis
    // front end accepts no SVA operators.
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (grant & ~bid) == 2'b00);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !buffer_valid || !both_held);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !buffer_valid || !grant_both);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !buffer_valid || !grant_young);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(bid[0] & bid[1]) || (entry_chan[0] != entry_chan[1]));
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !both_held || same_chan == (entry_chan[0] == entry_chan[1]));
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !accept || !input_valid || move);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !entry_valid[youngest] || entry_valid[oldest]);
    assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (load & entry_valid & ~grant) == 2'b00);

    for (genvar k = 0; k < 2; k++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !entry_valid[k] || entry_chan_onehot[k] == (8'd1 << entry_chan[k]));
    end

endmodule
