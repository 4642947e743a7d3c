// Request crossbar

module hbmc_xbar #(
    parameter int SLOT_FIFO_DEPTH = 5
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  check_rst_n,  // reset pin, read only by the checks
    input  logic                  enable,       // the top's ENABLE, at the centre

    input  logic [7:0][1:0]       cand_valid,
    input  logic [7:0][1:0][7:0]  cand_chan_onehot,
    input  logic [7:0][1:0]       cand_error,
    input  logic [7:0][1:0][31:0] cand_host,
    input  logic [7:0][1:0]       cand_write,
    input  logic [7:0][1:0][1:0]  cand_mask,
    input  logic [7:0][1:0][4:0]  cand_bank,
    input  logic [7:0][1:0][14:0] cand_row,
    input  logic [7:0][1:0][4:0]  cand_col,
    output logic [7:0][1:0]       port_grant,
    output logic [7:0][1:0][5:0]  port_grant_slot,

    output logic [7:0]            grant_valid,
    output logic [7:0][1:0]       grant_kind,
    output logic [7:0][5:0]       grant_slot,
    output logic [7:0][2:0]       grant_port,
    output logic [7:0][31:0]      grant_host,
    output logic [7:0]            grant_write,
    output logic [7:0][1:0]       grant_mask,
    output logic [7:0][4:0]       grant_bank,
    output logic [7:0][14:0]      grant_row,
    output logic [7:0][4:0]       grant_col,

    // From registers in each join slice, up to 230 um away
    input  logic [7:0]            slot_push,
    input  logic [7:0][5:0]       slot_push_id,
    input  logic [7:0]            replay_req,
    input  logic [7:0]            replay_cancel,
    input  logic [7:0]            chan_open,
    input  logic [7:0]            chan_reset,
    input  logic [7:0]            credit_return
);

    localparam int POOL_BITS = $clog2(SLOT_FIFO_DEPTH + 1);

    localparam logic [1:0] KIND_LINE    = 2'd0;
    localparam logic [1:0] KIND_ERROR   = 2'd1;
    localparam logic [1:0] KIND_ABORTED = 2'd2;
    localparam logic [1:0] KIND_REPLAY  = 2'd3;

    logic [7:0][7:0][1:0] win;
    logic [7:0][1:0][7:0] port_win;
    logic [7:0][5:0]      slot_head;

    for (genvar c = 0; c < 8; c++) begin : g_chan
        logic            slot_push_centre;
        logic [5:0]      slot_push_id_centre;
        logic            replay_req_centre;
        logic            replay_cancel_centre;
        logic            chan_open_centre;
        logic            chan_reset_centre;
        logic            credit_return_centre;
        logic [SLOT_FIFO_DEPTH-1:0][5:0] slot_list;
        logic [SLOT_FIFO_DEPTH-1:0][5:0] slot_list_next;
        logic [POOL_BITS-1:0] slot_count;
        logic [POOL_BITS-1:0] slot_count_next;
        logic            slot_list_load;
        logic [5:0]      credit_held;
        logic            spent;
        logic [5:0]      credit;
        logic [5:0]      credit_after;
        logic            slot_ready;
        logic            credit_ready;
        logic            open_here;
        logic            replay_here;
        logic [1:0]      replay_mute;
        logic            replay_take;
        logic [7:0][1:0] bid;
        logic [7:0][1:0] entry_ready;
        logic [7:0]      second;
        logic [7:0]      request;
        logic [7:0]      request_high;
        logic [7:0]      priority_mask;
        logic [7:0]      winner;
        logic            port_take;
        logic            pop;
        logic            spend;
        logic            grant_any;
        logic [1:0]      pick_kind;
        logic [2:0]      pick_port;
        logic [31:0]     pick_host;
        logic            pick_write;
        logic [1:0]      pick_mask;
        logic [4:0]      pick_bank;
        logic [14:0]     pick_row;
        logic [4:0]      pick_col;
        logic            pick_error;
        logic [1:0]      grant_kind_q;
        logic [5:0]      grant_slot_q;
        logic [2:0]      grant_port_q;
        logic [31:0]     grant_host_q;
        logic            grant_write_q;
        logic [1:0]      grant_mask_q;
        logic [4:0]      grant_bank_q;
        logic [14:0]     grant_row_q;
        logic [4:0]      grant_col_q;

        assign slot_ready   = (slot_count != '0);
        assign credit_ready = (credit_held > 6'd1) | ((credit_held == 6'd1) & ~spent);
        assign slot_head[c] = slot_list[0];

        // Far updates, registered at the centre
        // Every update from the slice and the partition arrives from a
        // register at the slice and is registered once more here, and only
        // these copies and the arbiter's own grants load the state that the
        // arbitration reads. That state then has no input from the far end
        // of the band, and the placer keeps it here with the arbiter. The
        // copies load on every edge, so no clock gate takes a far enable.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_push_centre     <= 1'b0;
                replay_req_centre    <= 1'b0;
                replay_cancel_centre <= 1'b0;
                chan_open_centre     <= 1'b0;
                chan_reset_centre    <= 1'b0;
                credit_return_centre <= 1'b0;
            end else begin
                slot_push_centre     <= slot_push[c];
                replay_req_centre    <= replay_req[c];
                replay_cancel_centre <= replay_cancel[c];
                chan_open_centre     <= chan_open[c];
                chan_reset_centre    <= chan_reset[c];
                credit_return_centre <= credit_return[c];
            end
        end

        always_ff @(posedge clk) begin
            slot_push_id_centre <= slot_push_id[c];
        end

        // Take a replay first
        assign replay_take = replay_here & (replay_mute == 2'd0) & credit_ready;

        // Qualify port bids
        // A port never bids both entries for one channel, so a port's bid
        // names its entry. A request error or a closed channel never reaches
        // the partition, so either one needs a slot but no queue credit.
        for (genvar i = 0; i < 8; i++) begin : g_request
            for (genvar k = 0; k < 2; k++) begin : g_entry
                assign bid[i][k]         = cand_valid[i][k] & cand_chan_onehot[i][k][c];
                assign entry_ready[i][k] = cand_error[i][k] | ~open_here | credit_ready;
            end

            assign second[i]  = bid[i][1];
            assign request[i] = (|(bid[i] & entry_ready[i])) & slot_ready & ~replay_take;
        end

        // Arbitrate round robin over ports
        assign request_high = request & priority_mask;
        assign winner       = (request_high != 8'd0) ? lowest_one(request_high) : lowest_one(request);
        assign port_take    = (request != 8'd0);

        for (genvar i = 0; i < 8; i++) begin : g_win
            assign win[c][i] = {2{winner[i]}} & bid[i];
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                priority_mask <= 8'd0;
            end else if (port_take) begin
                priority_mask <= ~((winner << 1) - 8'd1);
            end
        end

        // Select the winner's fields
        // The entry of each port is chosen from its bid before the winner is
        // known, which leaves one eight-way AND-OR after the arbiter.
        always_comb begin
            pick_port  = '0;
            pick_host  = '0;
            pick_write = 1'b0;
            pick_mask  = '0;
            pick_bank  = '0;
            pick_row   = '0;
            pick_col   = '0;
            pick_error = 1'b0;
            for (int i = 0; i < 8; i++) begin
                pick_port  = pick_port  | ({3{winner[i]}} & 3'(i));
                pick_host  = pick_host  | ({32{winner[i]}} & cand_host[i][second[i]]);
                pick_write = pick_write | (winner[i] & cand_write[i][second[i]]);
                pick_mask  = pick_mask  | ({2{winner[i]}} & cand_mask[i][second[i]]);
                pick_bank  = pick_bank  | ({5{winner[i]}} & cand_bank[i][second[i]]);
                pick_row   = pick_row   | ({15{winner[i]}} & cand_row[i][second[i]]);
                pick_col   = pick_col   | ({5{winner[i]}} & cand_col[i][second[i]]);
                pick_error = pick_error | (winner[i] & cand_error[i][second[i]]);
            end
        end

        always_comb begin
            if (replay_take) begin
                pick_kind = KIND_REPLAY;
            end else if (pick_error) begin
                pick_kind = KIND_ERROR;
            end else if (!open_here) begin
                pick_kind = KIND_ABORTED;
            end else begin
                pick_kind = KIND_LINE;
            end
        end

        assign grant_any = port_take | replay_take;
        assign pop       = port_take;
        assign spend     = replay_take | (port_take & ~pick_error & open_here);

        // Grant register
        // Load on every edge, because a clock gate would take the arbiter's
        // result as its enable, and a gate sees its clock about 230 ps early
        // and needs 150 ps of setup. The fields mean nothing without
        // grant_valid.
        always_ff @(posedge clk) begin
            grant_kind_q  <= pick_kind;
            grant_slot_q  <= slot_list[0];
            grant_port_q  <= pick_port;
            grant_host_q  <= pick_host;
            grant_write_q <= pick_write;
            grant_mask_q  <= pick_mask;
            grant_bank_q  <= pick_bank;
            grant_row_q   <= pick_row;
            grant_col_q   <= pick_col;
        end

        assign grant_kind[c]  = grant_kind_q;
        assign grant_slot[c]  = grant_slot_q;
        assign grant_port[c]  = grant_port_q;
        assign grant_host[c]  = grant_host_q;
        assign grant_write[c] = grant_write_q;
        assign grant_mask[c]  = grant_mask_q;
        assign grant_bank[c]  = grant_bank_q;
        assign grant_row[c]   = grant_row_q;
        assign grant_col[c]   = grant_col_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                grant_valid[c] <= 1'b0;
            end else begin
                grant_valid[c] <= grant_any;
            end
        end

        // Free slot list
        // The list shifts toward entry 0 on a pop, so the head that goes out
        // with a grant comes straight from a flop. It takes the slice's
        // slots from their copies at the centre, SLOT_FIFO_DEPTH deep
        // (Specification, Crossbar and credits).
        always_comb begin
            slot_list_next = slot_list;
            if (pop) begin
                for (int j = 0; j < SLOT_FIFO_DEPTH - 1; j++) begin
                    slot_list_next[j] = slot_list[j + 1];
                end
            end
            if (slot_push_centre) begin
                slot_list_next[slot_count - POOL_BITS'(pop)] = slot_push_id_centre;
            end
        end

        assign slot_count_next = slot_count + POOL_BITS'(slot_push_centre) - POOL_BITS'(pop);

        assign slot_list_load = pop | slot_push_centre;

        always_ff @(posedge clk) begin
            if (slot_list_load) begin
                slot_list <= slot_list_next;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_count <= '0;
            end else begin
                slot_count <= slot_count_next;
            end
        end

        // Queue credit
        // A grant's spend is registered and taken off one cycle later, so the
        // winner never reaches the credit adder. The arbiter always sees the
        // credit net of it. A replay that the slice cancels sends no line, so
        // its credit comes back through replay_cancel. A pclk reset empties
        // the input queue, so the credit is held full while the centre's copy
        // of the slice's reset view is up. Every input here is a register at
        // the centre.
        assign credit       = credit_held - 6'(spent);
        assign credit_after = credit + 6'(credit_return_centre) + 6'(replay_cancel_centre);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit_held <= 6'd32;
                spent       <= 1'b0;
            end else if (chan_reset_centre) begin
                credit_held <= 6'd32;
                spent       <= 1'b0;
            end else begin
                credit_held <= credit_after;
                spent       <= spend;
            end
        end

        // Channel state
        // The channel is open with the top's ENABLE, which the ports take as
        // well, and the slice's chan_open, which follows the partition's
        // line_open, the pclk reset and the drain and reaches open_here two
        // edges after the slice. A port accepts a request at the edge after
        // ENABLE is set and offers it one edge later, by which open_here has
        // taken ENABLE. The slice aborts a line that it is granted while it
        // sees the channel in reset or draining on its own.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                open_here <= 1'b0;
            end else begin
                open_here <= enable & chan_open_centre;
            end
        end

        // Replay request
        // The slice holds its request until it sees the grant, one edge after
        // the grant here, and the request it then drops reaches replay_here
        // two edges later. So a granted request is ignored for three cycles.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                replay_here <= 1'b0;
                replay_mute <= 2'd0;
            end else begin
                replay_here <= replay_req_centre;
                replay_mute <= replay_take ? 2'd3 : replay_mute - 2'(replay_mute != 2'd0);
            end
        end

        // Checks
        // Implications are written as plain expressions, because the
        // synthesis front end accepts no SVA operators.
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (winner & (winner - 8'd1)) == 8'd0);
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) credit <= 6'd32);
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !spend || credit_ready);
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !pop || slot_ready);
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
                         !slot_push_centre || slot_count != POOL_BITS'(SLOT_FIFO_DEPTH) || pop);
        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) slot_count <= POOL_BITS'(SLOT_FIFO_DEPTH));

        for (genvar i = 0; i < 8; i++) begin : g_check
            assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(bid[i][0] & bid[i][1]));
        end
    end

    // Return grants to the ports
    for (genvar i = 0; i < 8; i++) begin : g_port
        for (genvar k = 0; k < 2; k++) begin : g_entry
            for (genvar c = 0; c < 8; c++) begin : g_transpose
                assign port_win[i][k][c] = win[c][i][k];
            end

            assign port_grant[i][k] = |port_win[i][k];

            always_comb begin
                port_grant_slot[i][k] = '0;
                for (int c = 0; c < 8; c++) begin
                    port_grant_slot[i][k] = port_grant_slot[i][k] | ({6{cand_chan_onehot[i][k][c]}} & slot_head[c]);
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (port_win[i][k] & (port_win[i][k] - 8'd1)) == 8'd0);
        end

        assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (port_win[i][0] & port_win[i][1]) == 8'd0);
    end

    // Lowest set bit
    function automatic logic [7:0] lowest_one(input logic [7:0] bits);
        return bits & (~bits + 8'd1);
    endfunction

endmodule
