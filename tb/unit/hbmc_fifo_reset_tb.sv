// FIFO reset bench
//
// Both dual-clock FIFOs of the design, with the parameters and clocks of
// their instances: the partition's input queue (32 entries, written on
// fclk, read on pclk, its freed pulses registered into line_credit as in
// the partition) and the top's completion capture (8 entries, written on
// pclk, read on fclk every cycle, as in the capture). Each trial writes
// five lines and five events, lets both FIFOs empty, and then pulls one
// reset pin low for exactly four periods of its clock, at a phase that the
// trial sweeps over one fclk period. From the pin's fall until 80 fclk
// cycles after it rises nothing is written, and there must be no
// line_credit pulse, no read from either FIFO and no capture event. Then
// three lines and three events are written and must come out in order, with
// three credits. A second set of trials writes on without a pause and
// pulls the pin low twice, the second time at a delay after the first
// release that the trials sweep across the reset hand-over. After each fall
// of the pin, the side in reset must never read an entry written before the
// fall, and the input queue must return exactly one credit for each line
// written after the fall and read, counted from when the reset has reached
// its write side. Interface, Clocks and resets and
// Partition ports give the rules. The synchronizers are hbmc_sync_model.sv,
// with a wire delay per bit and a first stage that may resolve one edge
// late.

`timescale 1ps/1ps

module hbmc_fifo_reset_tb;

    localparam int FCLK_PS = 943;
    localparam int PCLK_PS = 1250;
    localparam int TRIALS  = 300;
    localparam int QUIET   = 80;

    // Clocks
    logic fclk = 1'b0;
    logic pclk = 1'b0;

    always begin
        #471 fclk = 1'b1;
        #472 fclk = 1'b0;
    end

    always begin
        #625 pclk = 1'b1;
        #625 pclk = 1'b0;
    end

    // Resets, through the design's reset synchronizers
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

    // Input queue: fclk to pclk
    logic       q_wen   = 1'b0;
    logic [7:0] q_wdata = '0;
    logic       q_wfull;
    logic       q_wfreed;
    logic       q_wreset_n;
    logic [7:0] q_rdata;
    logic       q_rempty;
    logic       q_rreset_n;

    hbmc_async_fifo #(
        .WIDTH      (8),
        .DEPTH_LOG2 (5)
    ) u_queue (
        .wclk     (fclk),
        .wrst_n   (fclk_rst_n),
        .wen      (q_wen),
        .wdata    (q_wdata),
        .wfull    (q_wfull),
        .wfreed   (q_wfreed),
        .wreset_n (q_wreset_n),
        .rclk     (pclk),
        .rrst_n   (pclk_rst_n),
        .ren      (1'b1),
        .rdata    (q_rdata),
        .rempty   (q_rempty),
        .rreset_n (q_rreset_n)
    );

    // Credit return, as the partition registers it
    logic credit_q;
    logic line_credit;

    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= q_wfreed;
        end
    end

    assign line_credit = credit_q & q_wreset_n;

    // Completion capture: pclk to fclk, read every fclk cycle
    logic       c_wen   = 1'b0;
    logic [7:0] c_wdata = '0;
    logic       c_wfull;
    logic       c_wfreed;
    logic       c_wreset_n;
    logic [7:0] c_rdata;
    logic       c_rempty;
    logic       c_rreset_n;
    logic       event_valid;
    logic [7:0] event_data;

    hbmc_async_fifo #(
        .WIDTH      (8),
        .DEPTH_LOG2 (3)
    ) u_capture (
        .wclk     (pclk),
        .wrst_n   (pclk_rst_n),
        .wen      (c_wen),
        .wdata    (c_wdata),
        .wfull    (c_wfull),
        .wfreed   (c_wfreed),
        .wreset_n (c_wreset_n),
        .rclk     (fclk),
        .rrst_n   (fclk_rst_n),
        .ren      (~c_rempty),
        .rdata    (c_rdata),
        .rempty   (c_rempty),
        .rreset_n (c_rreset_n)
    );

    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= ~c_rempty;
        end
        event_data <= c_rdata;
    end

    // The completion capture itself, whose check on its event FIFO must
    // hold for every legal input
    logic [1:0] k_ecc_valid = 2'b00;
    logic       k_event_valid;
    logic [1:0] k_event_write_valid;
    logic [11:0] k_event_write_slot;
    logic [1:0] k_event_ecc_valid;
    logic [11:0] k_event_ecc_slot;
    logic [1:0] k_event_ecc_ok;
    logic       k_reads_idle;

    hbmc_capture u_cap (
        .pclk              (pclk),
        .pclk_rst_n        (pclk_rst_n),
        .fclk              (fclk),
        .fclk_rst_n        (fclk_rst_n),
        .check_rst_n       (rst_fclk_pin_n),
        .tag_valid         (2'b00),
        .tag_write         (2'b00),
        .tag_slot          (12'h000),
        .ecc_valid         (k_ecc_valid),
        .ecc_slot          (12'h041),
        .ecc_ok            (2'b11),
        .event_valid       (k_event_valid),
        .event_write_valid (k_event_write_valid),
        .event_write_slot  (k_event_write_slot),
        .event_ecc_valid   (k_event_ecc_valid),
        .event_ecc_slot    (k_event_ecc_slot),
        .event_ecc_ok      (k_event_ecc_ok),
        .reads_idle        (k_reads_idle)
    );

    // Results
    int passed = 0;
    int failed = 0;
    int errors = 0;
    int trial_errors = 0;
    int failing_trials = 0;

    function automatic void fail(string text);
        errors++;
        trial_errors++;
        if (errors <= 20) begin
            $display("[fifo_reset] ERROR at %0t ps: %s", $time, text);
        end
    endfunction

    // Monitors: count what comes out, and check data against what went in
    bit      streaming = 1'b0;
    bit      writing = 1'b0;
    longint  cut_time = 0;
    int      cut_kind = 0;
    longint  queue_written [256];
    longint  event_written [256];
    int      credits_since_cut = 0;
    bit      credit_window = 1'b0;
    int      new_reads_since_cut = 0;
    bit      quiet = 1'b0;
    int      credits = 0;
    int      queue_reads = 0;
    int      events = 0;
    logic [7:0] queue_expect [$];
    logic [7:0] event_expect [$];

    always_ff @(posedge fclk) begin
        // After a pclk reset, the write side returns the credits of lines
        // read before it until the reset reaches it, so count from then
        if (streaming && !q_wreset_n) begin
            credit_window = 1'b1;
        end
        if (streaming && credit_window && line_credit) begin
            credits_since_cut++;
        end
        if (streaming && !c_rempty && cut_kind == 0 && $time > cut_time && event_written[c_rdata] < cut_time) begin
            fail($sformatf("capture event %0h written before the fclk reset and read after it", c_rdata));
        end
        if (line_credit) begin
            credits++;
            if (quiet) begin
                fail("line_credit pulse after the reset, for no line written after it");
            end
        end
        if (event_valid) begin
            events++;
            if (streaming) begin
                // checked above against the time of its write
            end else if (quiet) begin
                fail($sformatf("capture event %0h after the reset, for no event written after it", event_data));
            end else if (event_expect.size() == 0) begin
                fail($sformatf("capture event %0h that was never written", event_data));
            end else begin
                if (event_data != event_expect[0]) begin
                    fail($sformatf("capture event %0h, expected %0h", event_data, event_expect[0]));
                end
                void'(event_expect.pop_front());
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (!q_rempty) begin
            queue_reads++;
            if (streaming && queue_written[q_rdata] > cut_time) begin
                new_reads_since_cut++;
            end
            if (streaming && cut_kind == 1 && $time > cut_time && queue_written[q_rdata] < cut_time) begin
                fail($sformatf("input queue line %0h written before the pclk reset and read after it", q_rdata));
            end
            if (streaming) begin
                // checked above against the time of its write
            end else if (quiet) begin
                fail($sformatf("input queue read of %0h after the reset, for no line written after it", q_rdata));
            end else if (queue_expect.size() == 0) begin
                fail($sformatf("input queue read of %0h that was never written", q_rdata));
            end else begin
                if (q_rdata != queue_expect[0]) begin
                    fail($sformatf("input queue read of %0h, expected %0h", q_rdata, queue_expect[0]));
                end
                void'(queue_expect.pop_front());
            end
        end
    end

    // Stimulus
    // Inputs change at the falling edge of their clock, clear of the
    // rising edge at which the FIFO takes them.
    logic [7:0] sequence_number = 8'h00;

    task automatic write_lines(int count);
        for (int i = 0; i < count; i++) begin
            @(negedge fclk);
            if (!q_wreset_n || q_wfull) begin
                fail("input queue not ready for a line after the quiet time");
            end
            sequence_number++;
            q_wen   <= 1'b1;
            q_wdata <= sequence_number;
            queue_expect.push_back(sequence_number);
        end
        @(negedge fclk);
        q_wen <= 1'b0;
    endtask

    task automatic write_events(int count);
        for (int i = 0; i < count; i++) begin
            @(negedge pclk);
            if (!c_wreset_n || c_wfull) begin
                fail("capture not ready for an event after the quiet time");
            end
            sequence_number++;
            c_wen   <= 1'b1;
            c_wdata <= sequence_number;
            event_expect.push_back(sequence_number);
        end
        @(negedge pclk);
        c_wen <= 1'b0;
    endtask

    // Write on every cycle that the side is out of reset and not full
    always @(negedge fclk) begin
        if (writing) begin
            if (q_wreset_n && !q_wfull) begin
                sequence_number++;
                q_wen   <= 1'b1;
                q_wdata <= sequence_number;
                queue_written[sequence_number] = $time + FCLK_PS / 2;
            end else begin
                q_wen <= 1'b0;
            end
        end
    end

    always @(negedge pclk) begin
        if (writing) begin
            if (c_wreset_n && !c_wfull) begin
                sequence_number++;
                c_wen   <= 1'b1;
                c_wdata <= sequence_number;
                event_written[sequence_number] = $time + PCLK_PS / 2;
            end else begin
                c_wen <= 1'b0;
            end
        end
    end

    task automatic expect_counts(string when, int want_credits, int want_reads, int want_events,
                                 int credits0, int reads0, int events0);
        if (credits - credits0 != want_credits) begin
            fail($sformatf("%s: %0d credits, expected %0d", when, credits - credits0, want_credits));
        end
        if (queue_reads - reads0 != want_reads) begin
            fail($sformatf("%s: %0d input queue reads, expected %0d", when, queue_reads - reads0, want_reads));
        end
        if (events - events0 != want_events) begin
            fail($sformatf("%s: %0d capture events, expected %0d", when, events - events0, want_events));
        end
    endtask

    // kind 0: rst_fclk_n for four fclk periods; kind 1: rst_pclk_n for four pclk periods
    task automatic trial(int kind, int phase);
        int credits0;
        int reads0;
        int events0;

        trial_errors = 0;

        // Five lines and five events through, both FIFOs empty again
        credits0 = credits;
        reads0   = queue_reads;
        events0  = events;
        fork
            write_lines(5);
            write_events(5);
        join
        repeat (60) @(posedge fclk);
        expect_counts("before the reset", 5, 5, 5, credits0, reads0, events0);

        // The reset at the trial's phase
        @(posedge fclk);
        #(phase);
        quiet = 1'b1;
        if (kind == 0) begin
            rst_fclk_pin_n = 1'b0;
            #(4 * FCLK_PS);
            rst_fclk_pin_n = 1'b1;
        end else begin
            rst_pclk_pin_n = 1'b0;
            #(4 * PCLK_PS);
            rst_pclk_pin_n = 1'b1;
        end
        repeat (QUIET) @(posedge fclk);
        quiet = 1'b0;

        // Three lines and three events after it
        credits0 = credits;
        reads0   = queue_reads;
        events0  = events;
        fork
            write_lines(3);
            write_events(3);
        join
        repeat (60) @(posedge fclk);
        expect_counts("after the reset", 3, 3, 3, credits0, reads0, events0);

        if (trial_errors != 0) begin
            failing_trials++;
        end
    endtask

    // Two resets of one pin, the second delay_ps after the input queue's
    // side of that pin has left the first, while the other side may still
    // be held by it. Both FIFOs are written on every cycle they can take an
    // entry.
    task automatic pulse_pin(int kind);
        cut_time = $time;
        cut_kind = kind;
        credits_since_cut   = 0;
        new_reads_since_cut = 0;
        credit_window       = 1'b0;
        if (kind == 0) begin
            rst_fclk_pin_n = 1'b0;
            #(4 * FCLK_PS);
            rst_fclk_pin_n = 1'b1;
        end else begin
            rst_pclk_pin_n = 1'b0;
            #(4 * PCLK_PS);
            rst_pclk_pin_n = 1'b1;
        end
    endtask

    task automatic trial_twice(int kind, int delay_ps, bit capture_side);
        trial_errors = 0;
        streaming = 1'b1;
        writing   = 1'b1;
        repeat (20) @(posedge fclk);
        #(FCLK_PS / 3);
        pulse_pin(kind);
        case ({capture_side, kind[0]})
            2'b00: wait (q_wreset_n);
            2'b01: wait (q_rreset_n);
            2'b10: wait (c_rreset_n);
            2'b11: wait (c_wreset_n);
        endcase
        #(delay_ps);
        pulse_pin(kind);
        repeat (QUIET) @(posedge fclk);

        // Stop writing and let both FIFOs empty
        writing = 1'b0;
        @(negedge fclk);
        q_wen <= 1'b0;
        @(negedge pclk);
        c_wen <= 1'b0;
        repeat (60) @(posedge fclk);
        streaming = 1'b0;
        if (credits_since_cut != new_reads_since_cut) begin
            fail($sformatf("%0d credits after the second reset for %0d lines written after it and read",
                           credits_since_cut, new_reads_since_cut));
        end
        if (trial_errors != 0) begin
            failing_trials++;
        end
    endtask

    // Capture trials. The capture has taken 8 events modulo 16 since its
    // FIFO was last cleared, and the fclk side has read them all. Then
    // kind 0 holds rst_pclk_n low for four pclk periods and kind 1 holds
    // rst_fclk_n low for ten fclk periods, and one ECC status arrives
    // offset pclk cycles after that clock's reset synchronizer has
    // released, as the Interface allows while the channel drains. The
    // capture's own check must not fail.
    task automatic pulse_status();
        @(negedge pclk);
        k_ecc_valid <= 2'b01;
        @(negedge pclk);
        k_ecc_valid <= 2'b00;
    endtask

    task automatic capture_trial(int kind, int phase, int offset);
        quiet = 1'b1;
        // The status takes two pclk edges to reach the FIFO's pointer
        while (u_cap.u_fifo.wptr_bin[3:0] != 4'd8) begin
            pulse_status();
            repeat (2) @(posedge pclk);
        end
        repeat (20) @(posedge fclk);
        @(posedge fclk);
        #(phase);
        if (kind == 0) begin
            rst_pclk_pin_n = 1'b0;
            #(4 * PCLK_PS);
            rst_pclk_pin_n = 1'b1;
            wait (pclk_rst_n);
        end else begin
            rst_fclk_pin_n = 1'b0;
            #(10 * FCLK_PS);
            rst_fclk_pin_n = 1'b1;
            wait (fclk_rst_n);
        end
        repeat (offset) @(posedge pclk);
        pulse_status();
        repeat (QUIET) @(posedge fclk);
        quiet = 1'b0;
    endtask

    initial begin
        int delay_ps;
        int spread;
        int window_ps;
        if (!$value$plusargs("sync_delay=%d", delay_ps)) delay_ps = 0;
        if (!$value$plusargs("sync_spread=%d", spread)) spread = 0;
        if (!$value$plusargs("sync_window=%d", window_ps)) window_ps = 0;

        repeat (8) @(posedge pclk);
        rst_fclk_pin_n = 1'b1;
        rst_pclk_pin_n = 1'b1;
        repeat (QUIET) @(posedge fclk);

        for (int kind = 0; kind < 2; kind++) begin
            failing_trials = 0;
            for (int i = 0; i < TRIALS; i++) begin
                trial(kind, (i * FCLK_PS) / TRIALS);
            end
            $display("[fifo_reset] %s reset, wire delay %s%0d ps, late window %0d ps: %0d of %0d phases failed",
                     (kind == 0) ? "fclk" : "pclk", (spread != 0) ? "0 to " : "", delay_ps, window_ps,
                     failing_trials, TRIALS);
            if (failing_trials == 0) begin
                passed++;
            end else begin
                failed++;
            end
        end

        for (int kind = 0; kind < 2; kind++) begin
            for (int side = 0; side < 2; side++) begin
                failing_trials = 0;
                for (int i = 0; i < TRIALS; i++) begin
                    trial_twice(kind, i * 10 + 3, side[0]);
                end
                $display("[fifo_reset] %s reset twice, the second 3 to %0d ps after the %s's %s side left the first: %0d of %0d failed",
                         (kind == 0) ? "fclk" : "pclk", (TRIALS - 1) * 10 + 3,
                         (side == 0) ? "input queue" : "capture",
                         ((kind == 0) == (side == 0)) ? "write" : "read", failing_trials, TRIALS);
                if (failing_trials == 0) begin
                    passed++;
                end else begin
                    failed++;
                end
            end
        end

        // A capture check that fails stops the run here, and the run then
        // gives no closing line
        for (int kind = 0; kind < 2; kind++) begin
            $display("[fifo_reset] capture: %s reset with its FIFO at 8 of 16, status 0 to 9 pclk cycles after the release",
                     (kind == 0) ? "pclk" : "fclk");
            for (int i = 0; i < TRIALS; i++) begin
                capture_trial(kind, ((i % 30) * FCLK_PS) / 30, i / 30);
            end
            $display("[fifo_reset] capture: %s reset, %0d trials without a check failing", (kind == 0) ? "pclk" : "fclk",
                     TRIALS);
            passed++;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #2s;
        $display("[fifo_reset] time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
