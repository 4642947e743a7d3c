// Two-flop synchronizer model for the FIFO reset bench
//
// Stands in for hbmc_sync in that bench only. Each bit's input arrives
// through a wire delay of +sync_delay=PS picoseconds, or, with
// +sync_spread=1, one drawn once per bit from 0 to that figure, and a bit whose input changed less than +sync_window=PS
// before an edge resolves one edge late in about half of the cases, as a
// synchronizer's first stage may. The two stages are as in the RTL.

`timescale 1ps/1ps

module hbmc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    int unsigned      delay_ps [WIDTH];
    int unsigned      window_ps;
    logic [WIDTH-1:0] d_far;
    longint           changed_at [WIDTH];
    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    initial begin
        int unsigned max_delay;
        int unsigned spread;
        if (!$value$plusargs("sync_delay=%d", max_delay)) begin
            max_delay = 0;
        end
        if (!$value$plusargs("sync_spread=%d", spread)) begin
            spread = 0;
        end
        if (!$value$plusargs("sync_window=%d", window_ps)) begin
            window_ps = 0;
        end
        for (int b = 0; b < WIDTH; b++) begin
            delay_ps[b]   = (spread == 0 || max_delay == 0) ? max_delay : $urandom_range(max_delay);
            changed_at[b] = -1000000;
        end
    end

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
        // Transport delay on the wire
        always @(d[b]) begin
            automatic logic value = d[b];
            fork
                begin
                    #(delay_ps[b]);
                    d_far[b] = value;
                    changed_at[b] = $time;
                end
            join_none
        end
    end

    always @(posedge clk) begin
        for (int b = 0; b < WIDTH; b++) begin
            if (($time - changed_at[b]) < longint'(window_ps) && $urandom_range(1) == 1) begin
                stage1[b] <= stage1[b];
            end else begin
                stage1[b] <= d_far[b];
            end
        end
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
