// Request port stage

module hbmc_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [57:0] req_addr,
    input  logic [31:0] req_host,
    input  logic        req_write,
    input  logic [1:0]  req_mask,
    input  logic [2:0]  req_parity,
    output logic        alloc_valid,
    output logic [1:0]  alloc_seq,
    output logic [2:0]  alloc_chan,
    output logic [5:0]  alloc_slot,

    input  logic        enable,
    input  logic [29:0] region_base,
    input  logic [4:0]  chan_fold,

    output logic        cand_valid,
    output logic [2:0]  cand_chan,
    output logic        cand_error,
    output logic [31:0] cand_host,
    output logic        cand_write,
    output logic [1:0]  cand_mask,
    output logic [4:0]  cand_bank,
    output logic [14:0] cand_row,
    output logic [4:0]  cand_col,
    input  logic        grant,
    input  logic [5:0]  grant_slot,
    input  logic [7:0]  chan_avail
);

    logic        ready_q;
    logic        accept;
    logic        clk_input;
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
    logic [1:0]        entry_error;
    logic [1:0][31:0]  entry_host;
    logic [1:0]        entry_write;
    logic [1:0][1:0]   entry_mask;
    logic [1:0][4:0]   entry_bank;
    logic [1:0][14:0]  entry_row;
    logic [1:0][4:0]   entry_col;
    logic [1:0]        clk_entry;
    logic              oldest;
    logic              youngest;
    logic [1:0]        entry_avail;
    logic              young_passes;
    logic              pick;
    logic [1:0]        leave;
    logic              both_held;
    logic              move;
    logic              oldest_turn;
    logic [1:0]        held_count;
    logic [1:0]        load;

    logic        clk_alloc;
    logic        alloc_valid_q;

    // Open the port
    assign req_ready = ready_q & enable & rst_n;
    assign accept    = req_valid & req_ready;

    // Input register
    hbmc_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (clk_input)
    );

    always_ff @(posedge clk_input) begin
        input_addr   <= req_addr;
        input_host   <= req_host;
        input_write  <= req_write;
        input_mask   <= req_mask;
        input_parity <= req_parity;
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

    // Offer one entry
    // The younger entry is offered only when the older one's channel shows
    // no room and the two go to different channels, which keeps one port's
    // requests to one channel in acceptance order.
    assign youngest = ~oldest;

    for (genvar k = 0; k < 2; k++) begin : g_avail
        assign entry_avail[k] = chan_avail[entry_chan[k]];
    end

    assign young_passes = entry_valid[youngest]
                        & entry_avail[youngest]
                        & ~entry_avail[oldest]
                        & (entry_chan[youngest] != entry_chan[oldest]);
    assign pick         = young_passes ? youngest : oldest;

    assign cand_valid = entry_valid[oldest];
    assign cand_chan  = entry_chan[pick];
    assign cand_error = entry_error[pick];
    assign cand_host  = entry_host[pick];
    assign cand_write = entry_write[pick];
    assign cand_mask  = entry_mask[pick];
    assign cand_bank  = entry_bank[pick];
    assign cand_row   = entry_row[pick];
    assign cand_col   = entry_col[pick];

    // Release the granted entry
    assign leave[0] = grant & (pick == 1'b0);
    assign leave[1] = grant & (pick == 1'b1);

    // Move the input register into a free entry
    // With both entries held, the input register can only take the entry
    // that the grant frees. Otherwise it takes the one after the oldest. The
    // grant arrives late in the cycle, so it enters each term below last.
    assign both_held = entry_valid[0] & entry_valid[1];
    assign move      = input_valid & (~both_held | grant);

    for (genvar k = 0; k < 2; k++) begin : g_load
        assign load[k] = (input_valid & ~both_held & (youngest == 1'(k)))
                       | (input_valid & both_held & (pick == 1'(k)) & grant);
    end

    assign entry_valid_next = (entry_valid & ~leave) | load;

    for (genvar k = 0; k < 2; k++) begin : g_entry
        hbmc_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (load[k]),
            .test_enable (scan_en),
            .gclk        (clk_entry[k])
        );

        logic [2:0]  chan;
        logic        error;
        logic [31:0] host;
        logic        write;
        logic [1:0]  mask;
        logic [4:0]  bank;
        logic [14:0] row;
        logic [4:0]  col;

        always_ff @(posedge clk_entry[k]) begin
            chan  <= decode_chan;
            error <= decode_error;
            host  <= input_host;
            write <= input_write;
            mask  <= input_mask;
            bank  <= {input_addr[10], input_addr[12:11], input_addr[4:3]};
            row   <= input_addr[27:13];
            col   <= input_addr[9:5];
        end

        assign entry_chan[k]  = chan;
        assign entry_error[k] = error;
        assign entry_host[k]  = host;
        assign entry_write[k] = write;
        assign entry_mask[k]  = mask;
        assign entry_bank[k]  = bank;
        assign entry_row[k]   = row;
        assign entry_col[k]   = col;
    end

    // Track the oldest entry
    // The pointer turns when the oldest entry leaves while the other one is
    // held or loaded, or when an empty port loads its first request.
    assign oldest_turn = (grant & ~young_passes & (entry_valid[youngest] | input_valid))
                       | (~entry_valid[oldest] & input_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            oldest      <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            oldest      <= oldest ^ oldest_turn;
        end
    end

    // Decide ready for the next cycle
    // Ready is registered one edge ahead, so that it never depends on valid.
    // The port closes when it would hold three requests after the edge.
    assign held_count = 2'(input_valid) + 2'(entry_valid[0]) + 2'(entry_valid[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= grant | ~((held_count == 2'd3) | ((held_count == 2'd2) & accept));
        end
    end

    // Allocation notice
    hbmc_clock_gate u_gate_alloc (
        .clk         (clk),
        .enable      (grant),
        .test_enable (scan_en),
        .gclk        (clk_alloc)
    );

    always_ff @(posedge clk_alloc) begin
        alloc_seq  <= {1'b0, young_passes};
        alloc_chan <= cand_chan;
        alloc_slot <= grant_slot;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_valid_q <= 1'b0;
        end else begin
            alloc_valid_q <= grant;
        end
    end

    assign alloc_valid = alloc_valid_q & rst_n;

    // Checks
    // Implications are written as plain expressions, because the synthesis
    // front end accepts no SVA operators.
    assert property (@(posedge clk) disable iff (!rst_n) !grant || cand_valid);
    assert property (@(posedge clk) disable iff (!rst_n) !accept || !input_valid || move);
    assert property (@(posedge clk) disable iff (!rst_n) !entry_valid[youngest] || entry_valid[oldest]);
    assert property (@(posedge clk) disable iff (!rst_n) (load & entry_valid & ~leave) == 2'b00);

endmodule
