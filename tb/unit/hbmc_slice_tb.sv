// Join slice unit bench

`timescale 1ps/1ps

module hbmc_slice_tb;

    localparam int DRAIN_CYCLES = 40;
    localparam int ECC_DELAY    = 6;
    localparam int QUIET_LIMIT  = 20000;

    // slots that the slice offers ahead, the depth of the crossbar's slot FIFO
    localparam int SLOT_FIFO_DEPTH = 5;

    localparam int ANY      = -1;
    localparam int OK       = 0;
    localparam int POISONED = 1;
    localparam int ERROR    = 2;
    localparam int ABORTED  = 3;

    // Clocks
    // fclk runs at 944 ps, the nearest even period to 943 ps.
    logic fclk = 1'b0;
    logic pclk = 1'b0;

    always #472 fclk = ~fclk;
    always #625 pclk = ~pclk;

    int fclk_cycle = 0;
    int pclk_cycle = 0;

    always @(posedge fclk) fclk_cycle <= fclk_cycle + 1;
    always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

    // Resets
    logic rst_fclk_pin_n = 1'b0;
    logic rst_pclk_pin_n = 1'b0;
    logic fclk_rst_n;
    logic pclk_rst_n;

    hbmc_reset_sync u_fclk_reset (
        .clk       (fclk),
        .rst_in_n  (rst_fclk_pin_n),
        .test_mode (1'b0),
        .rst_out_n (fclk_rst_n)
    );

    hbmc_reset_sync u_pclk_reset (
        .clk       (pclk),
        .rst_in_n  (rst_pclk_pin_n),
        .test_mode (1'b0),
        .rst_out_n (pclk_rst_n)
    );

    // Configuration; the top's ENABLE goes to the crossbar model, not to the slice
    logic        enable       = 1'b1;
    logic [1:0]  retry_limit  = 2'd2;
    logic [15:0] drain_cycles = 16'(DRAIN_CYCLES);

    // Crossbar side
    logic        grant_valid = 1'b0;
    logic [1:0]  grant_kind  = 2'd0;
    logic [5:0]  grant_slot  = 6'd0;
    logic [2:0]  grant_port  = 3'd0;
    logic [31:0] grant_host  = 32'd0;
    logic        grant_write = 1'b0;
    logic [1:0]  grant_mask  = 2'd0;
    logic [4:0]  grant_bank  = 5'd0;
    logic [14:0] grant_row   = 15'd0;
    logic [4:0]  grant_col   = 5'd0;
    logic        slot_push;
    logic [5:0]  slot_push_id;
    logic        replay_req;
    logic        replay_cancel;
    logic        chan_open;
    logic        chan_reset;
    logic        credit_return;
    logic        draining;

    // Partition side
    logic        line_valid;
    logic        line_write;
    logic [1:0]  line_mask;
    logic [5:0]  line_slot;
    logic [4:0]  line_bank;
    logic [14:0] line_row;
    logic [4:0]  line_col;
    logic        line_credit = 1'b0;
    logic        line_open = 1'b0;
    logic        line_idle = 1'b1;
    logic [1:0]  tag_valid = 2'b00;
    logic [1:0]  tag_write = 2'b00;
    logic [11:0] tag_slot  = 12'd0;
    logic [1:0]  ecc_valid = 2'b00;
    logic [11:0] ecc_slot  = 12'd0;
    logic [1:0]  ecc_ok    = 2'b00;

    // Capture to slice
    logic        event_valid;
    logic [1:0]  event_write_valid;
    logic [11:0] event_write_slot;
    logic [1:0]  event_ecc_valid;
    logic [11:0] event_ecc_slot;
    logic [1:0]  event_ecc_ok;
    logic        reads_idle;

    // Release port
    logic        rel_valid;
    logic        rel_ready = 1'b1;
    logic [5:0]  rel_slot;
    logic [2:0]  rel_port;
    logic [31:0] rel_host;
    logic        rel_write;
    logic [1:0]  rel_mask;
    logic [1:0]  rel_status;

    hbmc_slice u_slice (
        .clk               (fclk),
        .rst_n             (fclk_rst_n),
        .check_rst_n       (fclk_rst_n),
        .pclk_reset_n_raw  (rst_pclk_pin_n),
        .retry_limit       (retry_limit),
        .drain_cycles      (drain_cycles),
        .grant_valid       (grant_valid),
        .grant_kind        (grant_kind),
        .grant_slot        (grant_slot),
        .grant_port        (grant_port),
        .grant_host        (grant_host),
        .grant_write       (grant_write),
        .grant_mask        (grant_mask),
        .grant_bank        (grant_bank),
        .grant_row         (grant_row),
        .grant_col         (grant_col),
        .slot_push         (slot_push),
        .slot_push_id      (slot_push_id),
        .replay_req        (replay_req),
        .replay_cancel     (replay_cancel),
        .chan_open         (chan_open),
        .chan_reset_slice  (chan_reset),
        .credit_return_slice (credit_return),
        .line_valid        (line_valid),
        .line_write        (line_write),
        .line_mask         (line_mask),
        .line_slot         (line_slot),
        .line_bank         (line_bank),
        .line_row          (line_row),
        .line_col          (line_col),
        .line_credit       (line_credit),
        .line_open         (line_open),
        .line_idle         (line_idle),
        .event_valid       (event_valid),
        .event_write_valid (event_write_valid),
        .event_write_slot  (event_write_slot),
        .event_ecc_valid   (event_ecc_valid),
        .event_ecc_slot    (event_ecc_slot),
        .event_ecc_ok      (event_ecc_ok),
        .reads_idle        (reads_idle),
        .rel_valid         (rel_valid),
        .rel_ready         (rel_ready),
        .rel_slot          (rel_slot),
        .rel_port          (rel_port),
        .rel_host          (rel_host),
        .rel_write         (rel_write),
        .rel_mask          (rel_mask),
        .rel_status        (rel_status),
        .draining          (draining)
    );

    hbmc_capture u_capture (
        .pclk              (pclk),
        .pclk_rst_n        (pclk_rst_n),
        .fclk              (fclk),
        .fclk_rst_n        (fclk_rst_n),
        .check_rst_n       (fclk_rst_n),
        .tag_valid         (tag_valid),
        .tag_write         (tag_write),
        .tag_slot          (tag_slot),
        .ecc_valid         (ecc_valid),
        .ecc_slot          (ecc_slot),
        .ecc_ok            (ecc_ok),
        .event_valid       (event_valid),
        .event_write_valid (event_write_valid),
        .event_write_slot  (event_write_slot),
        .event_ecc_valid   (event_ecc_valid),
        .event_ecc_slot    (event_ecc_slot),
        .event_ecc_ok      (event_ecc_ok),
        .reads_idle        (reads_idle)
    );

    // Results
    int passed      = 0;
    int failed      = 0;
    int errors      = 0;
    int case_errors = 0;

    function automatic void fail(string what);
        errors++;
        if (errors - case_errors <= 10) begin
            $display("  error at fclk cycle %0d: %s", fclk_cycle, what);
        end
    endfunction

    // Requests and grants
    typedef struct {
        int        host;
        bit [2:0]  port;
        bit        write;
        bit [1:0]  mask;
        bit        error;
        bit        force_line;
        int        expect_status;
        bit [4:0]  bank;
        bit [14:0] row;
        bit [4:0]  col;
    } request_t;

    typedef struct {
        bit       active;
        request_t request;
        int       kind;
        int       lines;
    } grant_t;

    request_t requests [$];
    grant_t   granted  [64];
    int       slot_list [$];
    int       credit = 16;

    bit hold_replay       = 1'b0;
    bit hold_requests     = 1'b0;
    bit write_then_replay = 1'b0;
    bit replay_then_write = 1'b0;
    int write_grant_cycle  = 0;
    int replay_grant_cycle = 0;
    int replay_grants      = 0;
    int replay_cancels     = 0;
    int pushes             = 0;

    function automatic int busy_slots();
        int count = 0;
        for (int s = 0; s < 64; s++) begin
            if (granted[s].active) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic bit slot_listed(int slot);
        foreach (slot_list[i]) begin
            if (slot_list[i] == slot) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Crossbar model
    // One grant per cycle, replay first, registered toward the slice. The
    // replay request is registered twice here and ignored for three cycles
    // after a replay grant, as the crossbar does.
    logic replay_centre;
    logic replay_seen;
    int   replay_mute;

    always @(posedge fclk) begin : replay_register
        if (!fclk_rst_n) begin
            replay_centre <= 1'b0;
            replay_seen   <= 1'b0;
        end else begin
            replay_centre <= replay_req;
            replay_seen   <= replay_centre;
        end
    end

    always @(posedge fclk) begin : crossbar_model
        request_t head;
        int       kind;
        int       slot;
        bit       take;

        grant_valid <= 1'b0;

        if (!fclk_rst_n) begin
            requests.delete();
            slot_list.delete();
            credit         = 16;
            replay_mute    = 0;
        end else begin
            if (replay_mute > 0) begin
                replay_mute--;
            end
            if (replay_seen && replay_mute == 0 && credit > 0 && !hold_replay) begin
                replay_mute = 4;
                grant_valid <= 1'b1;
                grant_kind  <= 2'd3;
                grant_slot  <= 6'd0;
                credit--;
                replay_grants++;
                replay_grant_cycle = fclk_cycle;
                if (replay_then_write) begin
                    replay_then_write = 1'b0;
                    hold_requests     = 1'b0;
                end
            end else if (requests.size() != 0 && slot_list.size() != 0 && !hold_requests) begin
                head = requests[0];
                kind = head.error ? 1 : ((!(enable && chan_open) && !head.force_line) ? 2 : 0);
                take = (kind != 0) || (credit > 0);

                // Grant the racing write in the cycle before the replay can be
                // granted, when the request has reached the first register only
                if (write_then_replay && head.write && !(replay_centre && !replay_seen)) begin
                    take = 1'b0;
                end

                if (take) begin
                    void'(requests.pop_front());
                    slot = slot_list.pop_front();
                    grant_valid <= 1'b1;
                    grant_kind  <= 2'(kind);
                    grant_slot  <= 6'(slot);
                    grant_port  <= head.port;
                    grant_host  <= 32'(head.host);
                    grant_write <= head.write;
                    grant_mask  <= head.mask;
                    grant_bank  <= head.bank;
                    grant_row   <= head.row;
                    grant_col   <= head.col;
                    granted[slot] = '{active: 1'b1, request: head, kind: kind, lines: 0};
                    if (kind == 0) begin
                        credit--;
                    end
                    if (write_then_replay && head.write) begin
                        write_then_replay = 1'b0;
                        hold_replay       = 1'b0;
                        write_grant_cycle = fclk_cycle;
                    end
                end
            end

            // Return queue credit
            if (replay_cancel) begin
                replay_cancels++;
            end
            if (chan_reset) begin
                credit = 16;
            end else begin
                credit = credit + int'(credit_return) + int'(replay_cancel);
            end
            if (credit > 16) begin
                fail($sformatf("queue credit rose to %0d", credit));
            end

            // Take offered slots
            if (slot_push) begin
                pushes++;
                if (granted[slot_push_id].active) begin
                    fail($sformatf("slot %0d offered while busy", slot_push_id));
                end
                if (slot_listed(int'(slot_push_id))) begin
                    fail($sformatf("slot %0d offered twice", slot_push_id));
                end
                slot_list.push_back(int'(slot_push_id));
                if (slot_list.size() > SLOT_FIFO_DEPTH) begin
                    fail($sformatf("more than %0d slots offered", SLOT_FIFO_DEPTH));
                end
            end
        end
    end

    // Partition and data path model
    typedef struct {
        int slot;
        int host;
        bit write;
    } half_t;

    typedef struct {
        half_t    line;
        bit [1:0] mask;
    } line_t;

    typedef struct {
        int slot;
        int host;
        int half;
        int due;
    } read_t;

    typedef struct {
        int slot;
        int half;
        bit ok;
    } stray_t;

    half_t  half_queue0 [$];
    half_t  half_queue1 [$];
    line_t  line_queue  [$];
    read_t  reads_pending [$];
    stray_t ecc_inject    [$];

    bit       hold_issue       = 1'b0;
    bit       partition_enable = 1'b1;
    bit [1:0] line_open_pipe   = 2'b00;
    bit [1:0] line_idle_pipe   = 2'b11;

    // Plan ECC outcomes per host and half, ok once a plan runs out
    bit ecc_plan     [int][$];
    int ecc_allowed  [int];
    int ecc_returned [int];
    int reads_issued [int];
    longint ecc_times [int][$];
    int replay_lines [int];
    int lines_seen   [int];

    function automatic int half_key(int host, int half);
        return host * 2 + half;
    endfunction

    function automatic void check_line();
        grant_t record;
        record = granted[line_slot];
        if (!record.active) begin
            fail($sformatf("line for free slot %0d", line_slot));
            return;
        end
        if (record.kind != 0 || record.request.force_line) begin
            fail($sformatf("line for slot %0d, which was granted aborted or in error", line_slot));
        end
        lines_seen[record.request.host] = lines_seen.exists(record.request.host)
                                        ? lines_seen[record.request.host] + 1 : 1;
        if (record.lines == 0) begin
            if (line_write != record.request.write || line_mask != record.request.mask
                || line_bank != record.request.bank || line_row != record.request.row
                || line_col != record.request.col) begin
                fail($sformatf("line fields of slot %0d differ from its grant", line_slot));
            end
        end else begin
            if (line_write || record.request.write) begin
                fail($sformatf("replay line for write slot %0d", line_slot));
            end
            if (!$onehot(line_mask) || (line_mask & ~record.request.mask) != 2'b00) begin
                fail($sformatf("replay of slot %0d has mask %b", line_slot, line_mask));
            end
            if (line_bank != record.request.bank || line_row != record.request.row
                || line_col != record.request.col) begin
                fail($sformatf("replay address of slot %0d differs from its grant", line_slot));
            end
            replay_lines[record.request.host] = replay_lines.exists(record.request.host)
                                              ? replay_lines[record.request.host] + 1 : 1;
        end
        granted[line_slot].lines = record.lines + 1;
    endfunction

    always @(posedge fclk) begin : partition_fclk
        line_t line;

        if (fclk_rst_n && line_valid) begin
            check_line();
            if (rst_pclk_pin_n && pclk_rst_n) begin
                line.line.slot  = int'(line_slot);
                line.line.host  = granted[line_slot].request.host;
                line.line.write = line_write;
                line.mask       = line_mask;
                line_queue.push_back(line);
            end
        end

        // Split one line per cycle into the half queues, with one credit
        // pulse for each line taken
        line_credit <= 1'b0;
        if (line_queue.size() != 0 && rst_pclk_pin_n) begin
            line = line_queue.pop_front();
            if (line.mask[0]) begin
                half_queue0.push_back(line.line);
            end
            if (line.mask[1]) begin
                half_queue1.push_back(line.line);
            end
            line_credit <= 1'b1;
        end

        // Empty the input queue on either reset
        if (!fclk_rst_n || !rst_pclk_pin_n) begin
            line_queue.delete();
        end

        line_open_pipe <= {line_open_pipe[0], partition_enable & rst_pclk_pin_n};
        line_open      <= line_open_pipe[1] & fclk_rst_n;
        line_idle_pipe <= {line_idle_pipe[0],
                           (line_queue.size() == 0) && (half_queue0.size() == 0) && (half_queue1.size() == 0)};
        line_idle      <= line_idle_pipe[1] & fclk_rst_n;
    end

    function automatic bit ecc_free(int key);
        return !ecc_allowed.exists(key) || ecc_allowed[key] > 0;
    endfunction

    function automatic bit take_outcome(int key);
        if (ecc_plan.exists(key) && ecc_plan[key].size() != 0) begin
            return ecc_plan[key].pop_front();
        end
        return 1'b1;
    endfunction

    // The pclk side sees an fclk reset two edges late and goes on issuing
    // until then, as the partition does.
    bit [1:0] fclk_reset_seen_n = 2'b00;

    always @(posedge pclk) begin : partition_pclk
        half_t half;
        read_t read;
        int    key;
        int    found;

        tag_valid <= 2'b00;
        ecc_valid <= 2'b00;

        if (!fclk_reset_seen_n[1] || !rst_pclk_pin_n) begin
            half_queue0.delete();
            half_queue1.delete();
        end
        fclk_reset_seen_n = {fclk_reset_seen_n[0], rst_fclk_pin_n};

        for (int p = 0; p < 2; p++) begin
            // Issue one half per pseudo-channel
            if (!hold_issue && rst_pclk_pin_n && pclk_rst_n
                && ((p == 0) ? half_queue0.size() : half_queue1.size()) != 0) begin
                half = (p == 0) ? half_queue0.pop_front() : half_queue1.pop_front();
                tag_valid[p]           <= 1'b1;
                tag_write[p]           <= half.write;
                tag_slot[6*p +: 6]     <= 6'(half.slot);
                if (!half.write) begin
                    key = half_key(half.host, p);
                    reads_issued[key] = reads_issued.exists(key) ? reads_issued[key] + 1 : 1;
                    reads_pending.push_back('{slot: half.slot, host: half.host, half: p,
                                              due: pclk_cycle + ECC_DELAY});
                end
            end

            // Return one ECC status per pseudo-channel, injected ones first
            found = -1;
            for (int i = 0; i < ecc_inject.size() && found < 0; i++) begin
                if (ecc_inject[i].half == p) begin
                    found = i;
                end
            end
            if (found >= 0) begin
                ecc_valid[p]       <= 1'b1;
                ecc_slot[6*p +: 6] <= 6'(ecc_inject[found].slot);
                ecc_ok[p]          <= ecc_inject[found].ok;
                ecc_inject.delete(found);
                continue;
            end
            for (int i = 0; i < reads_pending.size() && found < 0; i++) begin
                key = half_key(reads_pending[i].host, reads_pending[i].half);
                if (reads_pending[i].half == p && reads_pending[i].due <= pclk_cycle && ecc_free(key)) begin
                    found = i;
                end
            end
            if (found >= 0) begin
                read = reads_pending[found];
                key  = half_key(read.host, read.half);
                ecc_valid[p]       <= 1'b1;
                ecc_slot[6*p +: 6] <= 6'(read.slot);
                ecc_ok[p]          <= take_outcome(key);
                if (ecc_allowed.exists(key)) begin
                    ecc_allowed[key]--;
                end
                ecc_returned[key] = ecc_returned.exists(key) ? ecc_returned[key] + 1 : 1;
                ecc_times[key].push_back($time);
                reads_pending.delete(found);
            end
        end
    end

    // Release port monitor
    // Drive rel_ready low (0), high (1) or at random (2)
    int       ready_mode = 1;
    int       releases   = 0;
    int       released_status [int];
    int       released_cycle  [int];
    longint   released_time   [int];
    int       release_run  = 0;
    int       release_peak = 0;
    bit       held = 1'b0;
    bit [5:0]  held_slot;
    bit [31:0] held_host;
    bit [1:0]  held_status;

    always @(posedge fclk) begin : release_monitor
        grant_t record;

        if (fclk_rst_n) begin
            if (held && (!rel_valid || rel_slot != held_slot || rel_host != held_host
                         || rel_status != held_status)) begin
                fail("release changed before its transfer");
            end
            if (rel_valid && rel_ready) begin
                record = granted[rel_slot];
                if (!record.active) begin
                    fail($sformatf("release of slot %0d, which is not busy", rel_slot));
                end else begin
                    if (rel_host != 32'(record.request.host) || rel_port != record.request.port
                        || rel_write != record.request.write || rel_mask != record.request.mask) begin
                        fail($sformatf("release fields of slot %0d differ from its grant", rel_slot));
                    end
                    if (record.request.expect_status != ANY
                        && int'(rel_status) != record.request.expect_status) begin
                        fail($sformatf("host %0d released with status %0d, expected %0d",
                                       record.request.host, rel_status, record.request.expect_status));
                    end
                    released_status[record.request.host] = int'(rel_status);
                    released_cycle[record.request.host]  = fclk_cycle;
                    released_time[record.request.host]   = $time;
                    granted[rel_slot].active = 1'b0;
                    releases++;
                end
            end
            release_run  = (rel_valid && rel_ready) ? release_run + 1 : 0;
            release_peak = (release_run > release_peak) ? release_run : release_peak;
            held        = rel_valid && !rel_ready;
            held_slot   = rel_slot;
            held_host   = rel_host;
            held_status = rel_status;
        end else begin
            held = 1'b0;
            if (rel_valid) begin
                fail("rel_valid in fclk reset");
            end
        end

        case (ready_mode)
            0:       rel_ready <= 1'b0;
            1:       rel_ready <= 1'b1;
            default: rel_ready <= 1'(($urandom() % 4) != 0);
        endcase
    end

    // Stimulus helpers
    int next_host = 100;

    function automatic int send(bit write, bit [1:0] mask, int expect_status,
                                bit error = 1'b0, bit force_line = 1'b0);
        request_t request;
        request.host          = next_host;
        request.port          = 3'(next_host % 8);
        request.write         = write;
        request.mask          = mask;
        request.error         = error;
        request.force_line    = force_line;
        request.expect_status = expect_status;
        request.bank          = 5'(next_host * 7);
        request.row           = 15'(next_host * 131);
        request.col           = 5'(next_host * 3);
        requests.push_back(request);
        next_host++;
        return request.host;
    endfunction

    function automatic void plan(int host, int half, string outcomes);
        int key = half_key(host, half);
        for (int i = 0; i < outcomes.len(); i++) begin
            ecc_plan[key].push_back(outcomes[i] == "o");
        end
    endfunction

    function automatic int count_of(int table_value [int], int key);
        return table_value.exists(key) ? table_value[key] : 0;
    endfunction

    task automatic cycles(int count);
        repeat (count) @(posedge fclk);
    endtask

    task automatic begin_case(string name);
        case_errors = errors;
        $display("[slice] %s", name);
    endtask

    task automatic wait_quiet();
        int waited = 0;
        while ((requests.size() != 0 || busy_slots() != 0) && waited < QUIET_LIMIT) begin
            @(posedge fclk);
            waited++;
        end
        if (waited >= QUIET_LIMIT) begin
            fail($sformatf("timed out with %0d requests waiting and %0d slots busy",
                           requests.size(), busy_slots()));
        end
        cycles(30);
        if (credit != 16) begin
            fail($sformatf("queue credit is %0d at rest, expected 16", credit));
        end
    endtask

    task automatic end_case();
        ecc_plan.delete();
        ecc_allowed.delete();
        if (errors == case_errors) begin
            passed++;
            $display("  pass");
        end else begin
            failed++;
            $display("  FAIL (%0d errors)", errors - case_errors);
        end
    endtask

    task automatic wait_for_open(int limit);
        int waited = 0;
        while (!chan_open && waited < limit) begin
            @(posedge fclk);
            waited++;
        end
        if (!chan_open) begin
            fail("channel did not open");
        end
    endtask

    task automatic wait_replay_req();
        int waited = 0;
        while (!replay_req && waited < 2000) begin
            @(posedge fclk);
            waited++;
        end
        if (!replay_req) begin
            fail("no replay request");
        end
    endtask

    task automatic wait_count(ref int table_value [int], input int key, input int count);
        int waited = 0;
        while (count_of(table_value, key) < count && waited < 4000) begin
            @(posedge fclk);
            waited++;
        end
        if (count_of(table_value, key) < count) begin
            fail($sformatf("waited in vain for count %0d of key %0d", count, key));
        end
    endtask

    task automatic wait_released(int host);
        int waited = 0;
        while (!released_status.exists(host) && waited < 4000) begin
            @(posedge fclk);
            waited++;
        end
        if (!released_status.exists(host)) begin
            fail($sformatf("host %0d not released in time", host));
        end
    endtask

    task automatic expect_status(int host, int status);
        if (!released_status.exists(host)) begin
            fail($sformatf("host %0d not released", host));
        end else if (released_status[host] != status) begin
            fail($sformatf("host %0d released with status %0d, expected %0d",
                           host, released_status[host], status));
        end
    endtask

    task automatic expect_replays(int host, int count);
        if (count_of(replay_lines, host) != count) begin
            fail($sformatf("host %0d had %0d replays, expected %0d",
                           host, count_of(replay_lines, host), count));
        end
    endtask

    // Cases
    task automatic case_lines();
        int hosts [$];
        begin_case("read and write lines, both halves");
        for (int i = 0; i < 8; i++) begin
            hosts.push_back(send(i[0], 2'b11, OK));
        end
        wait_quiet();
        foreach (hosts[i]) begin
            expect_replays(hosts[i], 0);
        end
        end_case();
    endtask

    task automatic case_single_halves();
        begin_case("single halves");
        for (int i = 0; i < 8; i++) begin
            void'(send(i[1], i[0] ? 2'b10 : 2'b01, OK));
        end
        ready_mode = 2;
        for (int i = 0; i < 40; i++) begin
            void'(send(i[1], 2'(1 + (i % 3)), OK));
        end
        wait_quiet();
        ready_mode = 1;
        end_case();
    endtask

    task automatic case_replay_ok();
        int first;
        int second;
        int both;
        begin_case("ECC fail, replay, then ok");
        retry_limit = 2'd2;
        first = next_host;
        plan(first, 0, "xo");
        void'(send(1'b0, 2'b11, OK));
        second = next_host;
        plan(second, 1, "xxo");
        void'(send(1'b0, 2'b10, OK));
        both = next_host;
        plan(both, 0, "xo");
        plan(both, 1, "xo");
        void'(send(1'b0, 2'b11, OK));
        wait_quiet();
        expect_replays(first, 1);
        expect_replays(second, 2);
        expect_replays(both, 2);
        end_case();
    endtask

    task automatic case_retry_limit();
        int host;
        begin_case("retry limit reached, line poisoned");
        retry_limit = 2'd2;
        host = next_host;
        plan(host, 0, "xxx");
        void'(send(1'b0, 2'b11, POISONED));
        wait_quiet();
        expect_replays(host, 2);

        retry_limit = 2'd0;
        host = next_host;
        plan(host, 1, "x");
        void'(send(1'b0, 2'b10, POISONED));
        wait_quiet();
        expect_replays(host, 0);

        retry_limit = 2'd3;
        host = next_host;
        plan(host, 0, "xxxx");
        void'(send(1'b0, 2'b01, POISONED));
        wait_quiet();
        expect_replays(host, 3);
        retry_limit = 2'd2;
        end_case();
    endtask

    // Specification, Slots and replays: two fails applied in one cycle count
    // as if applied one after the other, so a line gets at most RETRY_LIMIT
    // replays whichever cycles its statuses share.
    task automatic check_first_statuses_share(int host);
        int k0 = half_key(host, 0);
        int k1 = half_key(host, 1);
        if (ecc_times[k0].size() == 0 || ecc_times[k1].size() == 0 || ecc_times[k0][0] != ecc_times[k1][0]) begin
            fail($sformatf("host %0d: the first statuses of the two halves did not share a pclk cycle", host));
        end
    endtask

    task automatic case_retry_same_cycle();
        int host;
        longint last_status;
        begin_case("both halves fail in one cycle, replays within the limit");
        for (int limit = 1; limit <= 3; limit++) begin
            retry_limit = 2'(limit);
            host = next_host;
            plan(host, 0, "xxxxxx");
            plan(host, 1, "xxxxxx");
            void'(send(1'b0, 2'b11, POISONED));
            wait_quiet();
            check_first_statuses_share(host);
            expect_replays(host, limit);
            // released only once every replay has reported
            last_status = 0;
            for (int h = 0; h < 2; h++) begin
                foreach (ecc_times[half_key(host, h)][i]) begin
                    if (ecc_times[half_key(host, h)][i] > last_status) begin
                        last_status = ecc_times[half_key(host, h)][i];
                    end
                end
            end
            if (!released_time.exists(host) || released_time[host] <= last_status) begin
                fail($sformatf("host %0d released before its last replay reported", host));
            end
        end

        // Both replays return ok
        retry_limit = 2'd2;
        host = next_host;
        plan(host, 0, "xo");
        plan(host, 1, "xo");
        void'(send(1'b0, 2'b11, OK));
        wait_quiet();
        check_first_statuses_share(host);
        expect_replays(host, 2);
        end_case();
    endtask

    task automatic case_write_after_read();
        int read_host;
        int write_host;
        begin_case("write granted after a read, then ECC fail");
        read_host = next_host;
        plan(read_host, 0, "xo");
        ecc_allowed[half_key(read_host, 0)] = 0;
        void'(send(1'b0, 2'b11, POISONED));
        wait_count(reads_issued, half_key(read_host, 0), 1);
        write_host = send(1'b1, 2'b11, OK);
        wait_released(write_host);
        ecc_allowed.delete(half_key(read_host, 0));
        wait_quiet();
        expect_status(read_host, POISONED);
        expect_replays(read_host, 0);
        end_case();
    endtask

    task automatic case_replay_race();
        int read_host;
        int cancels;
        begin_case("replay racing a write grant");

        // Write granted one cycle before the replay
        read_host = next_host;
        plan(read_host, 0, "xo");
        hold_replay = 1'b1;
        void'(send(1'b0, 2'b01, POISONED));
        wait_replay_req();
        cancels = replay_cancels;
        write_then_replay = 1'b1;
        void'(send(1'b1, 2'b11, OK));
        wait_quiet();
        if (replay_grant_cycle != write_grant_cycle + 1) begin
            fail($sformatf("replay granted %0d cycles after the write, wanted 1",
                           replay_grant_cycle - write_grant_cycle));
        end
        expect_status(read_host, POISONED);
        expect_replays(read_host, 0);
        if (replay_cancels != cancels + 1) begin
            fail("cancelled replay did not return its credit");
        end

        // Replay granted one cycle before the write
        read_host = next_host;
        plan(read_host, 0, "xo");
        hold_replay = 1'b1;
        void'(send(1'b0, 2'b01, OK));
        wait_replay_req();
        hold_requests     = 1'b1;
        replay_then_write = 1'b1;
        void'(send(1'b1, 2'b11, OK));
        hold_replay = 1'b0;
        wait_quiet();
        expect_replays(read_host, 1);
        end_case();
    endtask

    task automatic case_half_outstanding();
        int host;
        begin_case("failed half waits for the other half");

        // Other half still in the data path
        retry_limit = 2'd0;
        host = next_host;
        plan(host, 0, "x");
        ecc_allowed[half_key(host, 1)] = 0;
        void'(send(1'b0, 2'b11, POISONED));
        wait_count(ecc_returned, half_key(host, 0), 1);
        cycles(60);
        if (released_status.exists(host)) begin
            fail("line released before its other half reported");
        end
        ecc_allowed.delete(half_key(host, 1));
        wait_quiet();
        expect_status(host, POISONED);

        // Other half failed while a replay is in flight
        retry_limit = 2'd1;
        host = next_host;
        plan(host, 0, "xo");
        plan(host, 1, "x");
        ecc_allowed[half_key(host, 0)] = 1;
        ecc_allowed[half_key(host, 1)] = 0;
        void'(send(1'b0, 2'b11, POISONED));
        wait_count(reads_issued, half_key(host, 0), 2);
        ecc_allowed.delete(half_key(host, 1));
        wait_count(ecc_returned, half_key(host, 1), 1);
        cycles(60);
        if (released_status.exists(host)) begin
            fail("line released while its replay was in flight");
        end
        ecc_allowed.delete(half_key(host, 0));
        wait_quiet();
        expect_status(host, POISONED);
        expect_replays(host, 1);
        retry_limit = 2'd2;
        end_case();
    endtask

    task automatic case_pool_full();
        int pushes_before;
        begin_case("slot pool full with rel_ready low, then released back to back");
        ready_mode = 0;
        for (int i = 0; i < 70; i++) begin
            void'(send(i[0], 2'b11, OK));
        end
        cycles(400);
        if (busy_slots() != 64 || requests.size() != 6) begin
            fail($sformatf("%0d slots busy and %0d requests waiting, expected 64 and 6",
                           busy_slots(), requests.size()));
        end
        pushes_before = pushes;
        cycles(100);
        if (pushes != pushes_before) begin
            fail("slot offered while every slot was busy");
        end
        if (!rel_valid) begin
            fail("no release offered");
        end

        // release the 64 complete slots on consecutive edges
        release_peak = 0;
        ready_mode   = 1;
        cycles(100);
        $display("  %0d releases on consecutive edges", release_peak);
        if (release_peak < 64) begin
            fail($sformatf("64 complete slots released in runs of %0d at most", release_peak));
        end
        ready_mode = 2;
        wait_quiet();
        ready_mode = 1;
        end_case();
    endtask

    task automatic case_pclk_reset();
        int first_host;
        int late_hosts [$];
        int fall_cycle;
        int open_cycle;
        int waited;

        begin_case("pclk reset with all 64 slots busy");
        ready_mode = 0;
        hold_issue = 1'b1;
        first_host = next_host;
        void'(send(1'b0, 2'b11, ERROR, 1'b1));
        void'(send(1'b1, 2'b11, ERROR, 1'b1));
        for (int i = 0; i < 62; i++) begin
            void'(send(i[0], 2'b11, ABORTED));
        end
        cycles(200);
        if (busy_slots() != 64) begin
            fail($sformatf("%0d slots busy before the reset, expected 64", busy_slots()));
        end

        // Reset the channel and release everything while it is held
        rst_pclk_pin_n = 1'b0;
        partition_enable = 1'b0;
        late_hosts.push_back(send(1'b0, 2'b11, ABORTED));
        late_hosts.push_back(send(1'b1, 2'b01, ABORTED));
        late_hosts.push_back(send(1'b0, 2'b10, ABORTED, 1'b0, 1'b1));
        cycles(4);
        ready_mode = 1;
        cycles(200);
        for (int host = first_host; host < first_host + 64; host++) begin
            if (!released_status.exists(host)) begin
                fail($sformatf("host %0d not released during the reset", host));
                break;
            end
        end
        foreach (late_hosts[i]) begin
            if (!released_status.exists(late_hosts[i])) begin
                fail($sformatf("host %0d, sent during the reset, not released", late_hosts[i]));
            end
        end
        rst_pclk_pin_n = 1'b1;
        hold_issue = 1'b0;

        // Drain, then wait for the partition's enable
        while (chan_reset) begin
            @(posedge fclk);
        end
        // chan_reset_slice falls one edge after the slice's own view
        fall_cycle = fclk_cycle - 1;
        void'(send(1'b0, 2'b11, ABORTED));
        waited = 0;
        while (waited < 2 * DRAIN_CYCLES) begin
            @(posedge fclk);
            waited++;
            if (chan_open) begin
                fail("channel opened before its partition was enabled");
                break;
            end
            if (!draining && fclk_cycle - fall_cycle < DRAIN_CYCLES) begin
                fail($sformatf("drain ended %0d cycles after the reset", fclk_cycle - fall_cycle));
                break;
            end
        end
        if (draining) begin
            fail("still draining");
        end
        partition_enable = 1'b1;
        wait_for_open(10);
        wait_quiet();

        // Second reset, partition enabled at once
        rst_pclk_pin_n = 1'b0;
        cycles(20);
        rst_pclk_pin_n = 1'b1;
        while (chan_reset) begin
            @(posedge fclk);
        end
        // chan_reset_slice falls one edge after the slice's own view
        fall_cycle = fclk_cycle - 1;
        wait_for_open(2 * DRAIN_CYCLES);
        open_cycle = fclk_cycle;
        if (open_cycle - fall_cycle < DRAIN_CYCLES || open_cycle - fall_cycle > DRAIN_CYCLES + 3) begin
            fail($sformatf("channel opened %0d cycles after the reset, expected %0d",
                           open_cycle - fall_cycle, DRAIN_CYCLES));
        end
        void'(send(1'b0, 2'b11, OK));
        wait_quiet();
        end_case();
    endtask

    task automatic fclk_reset_pulse();
        rst_fclk_pin_n = 1'b0;
        enable = 1'b0;
        #(4 * 944);
        for (int s = 0; s < 64; s++) begin
            granted[s].active = 1'b0;
        end
        rst_fclk_pin_n = 1'b1;
        cycles(4);
        enable = 1'b1;
    endtask

    task automatic expect_closed(int count, string what);
        for (int i = 0; i < count; i++) begin
            @(posedge fclk);
            if (!draining || chan_open) begin
                fail($sformatf("channel open %0d cycles after the fclk reset, %s", i, what));
                break;
            end
        end
    endtask

    task automatic case_fclk_reset();
        int hosts [$];
        int ecc_before;

        begin_case("fclk reset drains until idle");

        // Reads in the data path for a long time
        for (int i = 0; i < 4; i++) begin
            hosts.push_back(next_host);
            ecc_allowed[half_key(next_host, 0)] = 0;
            void'(send(1'b0, 2'b11, ANY));
        end
        wait_count(reads_issued, half_key(hosts[3], 0), 1);
        cycles(20);
        fclk_reset_pulse();
        expect_closed(200, "with reads outstanding");
        if (reads_idle) begin
            fail("reads_idle while reads were outstanding");
        end
        ecc_before = reads_pending.size();
        ecc_allowed.delete();
        wait_for_open(400);
        if (reads_pending.size() != 0 || ecc_before == 0) begin
            fail($sformatf("channel opened with %0d of %0d old reads pending",
                           reads_pending.size(), ecc_before));
        end

        // Reads issued after the reset pin fell, before the flush
        hold_issue = 1'b1;
        hosts.delete();
        for (int i = 0; i < 8; i++) begin
            hosts.push_back(next_host);
            ecc_allowed[half_key(next_host, 0)] = 0;
            ecc_allowed[half_key(next_host, 1)] = 0;
            void'(send(1'b0, 2'b11, ANY));
        end
        while (half_queue1.size() != 8) begin
            @(posedge fclk);
        end
        @(posedge pclk);
        #1;
        hold_issue = 1'b0;
        fclk_reset_pulse();
        if (reads_pending.size() == 0) begin
            fail("no read issued during the reset");
        end
        expect_closed(100, "with late reads outstanding");
        ecc_allowed.delete();
        wait_for_open(400);
        if (reads_pending.size() != 0) begin
            fail($sformatf("channel opened with %0d late reads pending", reads_pending.size()));
        end

        void'(send(1'b0, 2'b11, OK));
        void'(send(1'b1, 2'b11, OK));
        wait_quiet();
        end_case();
    endtask

    task automatic case_stray_ecc();
        int host;
        int slot;
        begin_case("stray ECC status dropped");
        ecc_inject.push_back('{slot: 5, half: 0, ok: 1'b0});
        ecc_inject.push_back('{slot: 9, half: 1, ok: 1'b1});
        ecc_inject.push_back('{slot: 63, half: 1, ok: 1'b0});
        cycles(60);
        if (rel_valid || replay_req) begin
            fail("stray status for a free slot took effect");
        end

        // Status for a half that the line did not request
        host = next_host;
        ecc_allowed[half_key(host, 0)] = 0;
        void'(send(1'b0, 2'b01, OK));
        wait_count(reads_issued, half_key(host, 0), 1);
        slot = -1;
        for (int s = 0; s < 64; s++) begin
            if (granted[s].active && granted[s].request.host == host) begin
                slot = s;
            end
        end
        ecc_inject.push_back('{slot: slot, half: 1, ok: 1'b0});
        ecc_inject.push_back('{slot: slot, half: 1, ok: 1'b1});
        cycles(60);
        if (released_status.exists(host) || replay_req) begin
            fail("status for an unrequested half took effect");
        end
        ecc_allowed.delete(half_key(host, 0));
        wait_quiet();
        expect_replays(host, 0);

        // Status for a half that waits for its replay
        host = next_host;
        plan(host, 0, "xo");
        hold_replay = 1'b1;
        void'(send(1'b0, 2'b01, OK));
        wait_replay_req();
        slot = -1;
        for (int s = 0; s < 64; s++) begin
            if (granted[s].active && granted[s].request.host == host) begin
                slot = s;
            end
        end
        ecc_inject.push_back('{slot: slot, half: 0, ok: 1'b1});
        cycles(60);
        if (released_status.exists(host)) begin
            fail("status for a half waiting for its replay took effect");
        end
        hold_replay = 1'b0;
        wait_quiet();
        expect_replays(host, 1);

        // Status for a write that waits for its tags
        hold_issue = 1'b1;
        host = send(1'b1, 2'b11, OK);
        while (busy_slots() == 0) begin
            @(posedge fclk);
        end
        slot = -1;
        for (int s = 0; s < 64; s++) begin
            if (granted[s].active && granted[s].request.host == host) begin
                slot = s;
            end
        end
        ecc_inject.push_back('{slot: slot, half: 0, ok: 1'b0});
        ecc_inject.push_back('{slot: slot, half: 1, ok: 1'b1});
        cycles(60);
        if (released_status.exists(host) || replay_req) begin
            fail("status for a write took effect");
        end
        hold_issue = 1'b0;
        wait_quiet();
        end_case();
    endtask

    // Sequence
    initial begin
        $display("[slice] reset");
        cycles(8);
        rst_pclk_pin_n = 1'b1;
        rst_fclk_pin_n = 1'b1;
        wait_for_open(200);

        case_lines();
        case_single_halves();
        case_replay_ok();
        case_retry_limit();
        case_retry_same_cycle();
        case_write_after_read();
        case_replay_race();
        case_half_outstanding();
        case_pool_full();
        case_pclk_reset();
        case_fclk_reset();
        case_stray_ecc();

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $display("[slice] time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
