// Command queue of one pseudo-channel

module hbmc_cmd_queue #(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic                                   clk,
    input  logic                                   rst_n,

    output logic                                   enq_ready,
    input  logic                                   enq_valid,
    input  logic                                   enq_write,
    input  logic [5:0]                             enq_slot,
    input  logic [4:0]                             enq_bank,
    input  logic [14:0]                            enq_row,
    input  logic [4:0]                             enq_col,
    input  logic                                   flush,
    input  logic [7:0]                             age_limit,

    // Row command in the output registers
    input  logic                                   row_valid,
    input  logic [1:0]                             row_op,
    input  logic [4:0]                             row_bank,
    input  logic [14:0]                            row_addr,

    // Bank state
    input  logic [31:0]                            bank_open,
    input  logic [31:0][14:0]                      bank_row,
    input  logic [31:0]                            bank_col_ok,
    input  logic [7:0]                             group_read_ok,
    input  logic [7:0]                             group_write_ok,
    input  logic [31:0]                            bank_row_ok,
    input  logic [31:0]                            bank_pre_ok,
    input  logic [31:0]                            bank_refresh_block,

    // Column pick
    input  logic [QUEUE_DEPTH-1:0]                 leave,
    input  logic                                   column_fire,

    // Entries
    output logic [QUEUE_DEPTH-1:0]                 entry_valid,
    output logic [QUEUE_DEPTH-1:0]                 entry_hit,
    output logic [QUEUE_DEPTH-1:0]                 entry_open,
    output logic [QUEUE_DEPTH-1:0]                 entry_col_ok,
    output logic [QUEUE_DEPTH-1:0]                 entry_row_ok,
    output logic [QUEUE_DEPTH-1:0]                 entry_ordered,
    output logic [QUEUE_DEPTH-1:0]                 entry_write,
    output logic [QUEUE_DEPTH-1:0][5:0]            entry_slot,
    output logic [QUEUE_DEPTH-1:0][4:0]            entry_bank,
    output logic [QUEUE_DEPTH-1:0][14:0]           entry_row,
    output logic [QUEUE_DEPTH-1:0][4:0]            entry_col,
    output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_ahead,

    // Starvation hold
    output logic [QUEUE_DEPTH-1:0]                 oldest,
    output logic                                   hold,
    output logic                                   oldest_pre_ok,

    // Events for the hit counts
    output logic [QUEUE_DEPTH-1:0]                 act_match,
    output logic                                   enq_fire,
    output logic                                   enq_hit,

    output logic [5:0]                             occupancy,
    output logic                                   empty
);

    localparam logic [1:0] OP_ACT  = 2'd0;
    localparam logic [1:0] OP_PRE  = 2'd1;
    localparam logic [1:0] OP_PREA = 2'd2;
    localparam logic [1:0] OP_REF  = 2'd3;

    logic row_act;
    logic row_prea;
    logic row_close;

    assign row_act   = row_valid & (row_op == OP_ACT);
    assign row_prea  = row_valid & (row_op == OP_PREA);
    assign row_close = row_valid & ((row_op == OP_PRE) | (row_op == OP_REF));

    // Place a new entry in the lowest free position
    logic [QUEUE_DEPTH-1:0] first_free;
    logic [QUEUE_DEPTH-1:0] enq_here;

    assign first_free = ~entry_valid & (entry_valid + QUEUE_DEPTH'(1));
    assign enq_fire   = enq_valid & enq_ready & ~flush;
    assign enq_here   = first_free & {QUEUE_DEPTH{enq_fire}};

    // Look up the new entry's bank
    logic enq_act_now;
    logic enq_open;

    assign enq_act_now = row_act & (row_bank == enq_bank);
    assign enq_open    = bank_open[enq_bank];
    assign enq_hit     = enq_act_now ? (enq_row == row_addr)
                                     : (enq_open & (bank_row[enq_bank] == enq_row));

    // Order a new entry behind the youngest queued entry to the same address.
    // Entries to one address leave oldest first: an ordered entry may not be
    // picked, and the held oldest entry is the oldest of its address too. So
    // an older entry to the address is queued exactly while that predecessor
    // is, and the flag clears when the predecessor leaves. The youngest entry
    // of each address carries the tail flag. A predecessor that leaves in the
    // enqueue cycle was the only entry to its address.
    localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

    logic [QUEUE_DEPTH-1:0] same_address;
    logic [QUEUE_DEPTH-1:0] entry_tail;
    logic [QUEUE_DEPTH-1:0] enq_pred_onehot;
    logic [INDEX_BITS-1:0]  enq_pred;
    logic                   enq_ordered;
    logic [INDEX_BITS-1:0]  leave_index;
    logic                   leave_any;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_same
        assign same_address[i] = entry_valid[i] & (entry_bank[i] == enq_bank)
                               & (entry_row[i] == enq_row) & (entry_col[i] == enq_col);
    end

    assign enq_ordered     = |(same_address & ~leave);
    assign enq_pred_onehot = same_address & entry_tail;
    assign leave_any       = |leave;

    always_comb begin
        enq_pred    = '0;
        leave_index = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            enq_pred    = enq_pred    | (INDEX_BITS'(i) & {INDEX_BITS{enq_pred_onehot[i]}});
            leave_index = leave_index | (INDEX_BITS'(i) & {INDEX_BITS{leave[i]}});
        end
    end

    // Valid flags
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (entry_valid & ~leave) | enq_here;
        end
    end

    // Entries
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic       payload_load;
        logic       same_bank;
        logic       same_row;
        logic       opened;
        logic       closed;
        logic [2:0] group;

        assign payload_load = enq_here[i];

        logic        write;
        logic [5:0]  slot;
        logic [4:0]  bank;
        logic [14:0] row;
        logic [4:0]  col;

        always_ff @(posedge clk) begin
            if (payload_load) begin
                write <= enq_write;
                slot  <= enq_slot;
                bank  <= enq_bank;
                row   <= enq_row;
                col   <= enq_col;
            end
        end

        assign entry_write[i] = write;
        assign entry_slot[i]  = slot;
        assign entry_bank[i]  = bank;
        assign entry_row[i]   = row;
        assign entry_col[i]   = col;

        // Follow the issued row commands
        assign same_bank    = (entry_bank[i] == row_bank);
        assign same_row     = (entry_row[i] == row_addr);
        assign opened       = row_act & same_bank;
        assign closed       = row_prea | (row_close & same_bank);
        assign act_match[i] = entry_valid[i] & opened & same_row;
        assign group        = {entry_bank[i][4], entry_bank[i][1:0]};

        // Predecessor to the same address, and the tail flag
        logic [INDEX_BITS-1:0] pred;

        always_ff @(posedge clk) begin
            if (enq_here[i]) begin
                pred          <= enq_pred;
                entry_tail[i] <= 1'b1;
            end else if (enq_fire & same_address[i]) begin
                entry_tail[i] <= 1'b0;
            end
        end

        // A new entry waits one cycle for its ready bits
        always_ff @(posedge clk) begin
            if (enq_here[i]) begin
                entry_open[i]    <= enq_open;
                entry_hit[i]     <= enq_hit;
                entry_ordered[i] <= enq_ordered;
                entry_col_ok[i]  <= 1'b0;
                entry_row_ok[i]  <= 1'b0;
            end else begin
                if (leave_any & (leave_index == pred)) begin
                    entry_ordered[i] <= 1'b0;
                end
                if (opened) begin
                    entry_open[i] <= 1'b1;
                    entry_hit[i]  <= same_row;
                end else if (closed) begin
                    entry_open[i] <= 1'b0;
                    entry_hit[i]  <= 1'b0;
                end
                entry_col_ok[i] <= bank_col_ok[entry_bank[i]]
                                 & (entry_write[i] ? group_write_ok[group] : group_read_ok[group]);
                entry_row_ok[i] <= bank_row_ok[entry_bank[i]];
            end
        end
    end

    // Age matrix, one flop per pair
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
        for (genvar j = i; j < QUEUE_DEPTH; j++) begin : g_age_col
            if (i == j) begin : g_self
                assign entry_ahead[i][i] = 1'b0;
            end else begin : g_pair
                logic earlier;

                always_ff @(posedge clk) begin
                    if (enq_here[j]) begin
                        earlier <= 1'b1;
                    end else if (enq_here[i]) begin
                        earlier <= 1'b0;
                    end
                end

                assign entry_ahead[i][j] = ~earlier;
                assign entry_ahead[j][i] = earlier;
            end
        end
    end

    // Oldest entry and its waiting time
    logic [QUEUE_DEPTH-1:0] oldest_next;
    logic [4:0]             oldest_bank;
    logic                   oldest_moved;
    logic [7:0]             wait_count;
    logic [7:0]             wait_next;

    hbmc_age_select #(
        .DEPTH (QUEUE_DEPTH)
    ) u_oldest (
        .eligible (entry_valid),
        .ahead    (entry_ahead),
        .winner   (oldest_next)
    );

    always_comb begin
        oldest_bank = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            oldest_bank = oldest_bank | (entry_bank[i] & {5{oldest_next[i]}});
        end
    end

    // Stop the count while the oldest entry's bank is being refreshed. The
    // hold could not speed up a refresh, and would stall the whole queue.
    logic oldest_refresh;

    assign oldest_moved = (oldest_next != oldest) | ~|oldest_next;
    assign wait_next    = oldest_moved ? '0
                        : wait_count + {7'd0, (wait_count != 8'hff) & ~oldest_refresh};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            oldest        <= '0;
            wait_count    <= '0;
            hold          <= 1'b0;
            oldest_pre_ok <= 1'b0;
            oldest_refresh <= 1'b0;
        end else begin
            oldest        <= oldest_next;
            wait_count    <= wait_next;
            hold          <= (wait_next >= age_limit);
            oldest_pre_ok <= bank_pre_ok[oldest_bank];
            oldest_refresh <= bank_refresh_block[oldest_bank];
        end
    end

    // Occupancy
    logic [5:0] occupancy_next;

    assign occupancy_next = flush ? '0 : occupancy + {5'd0, enq_fire} - {5'd0, column_fire};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= '0;
            empty     <= 1'b1;
            enq_ready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            empty     <= (occupancy_next == '0);
            enq_ready <= ~flush & (occupancy_next != 6'(QUEUE_DEPTH));
        end
    end

endmodule
