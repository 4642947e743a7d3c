// Latency bench

// The top-level testbench with probes on each partition's input queue and
// command queue writes, for the two fixed latencies. The probes reach inside
// the design, so they stay out of the sign-off bench.
module hbmc_latency_tb;

  hbmc_tb bench ();

`define PARTITION_PROBES(n) \
  always_comb begin \
    bench.line_queued[n] = bench.dut.u_chan``n``.u_queue.write_fire; \
    bench.line_queued_slot[n] = bench.dut.u_chan``n``.line_slot_q; \
    bench.line_queued_write[n] = bench.dut.u_chan``n``.line_write_q; \
    bench.line_queued_mask[n] = bench.dut.u_chan``n``.line_mask_q; \
    bench.line_queued_bank[n] = bench.dut.u_chan``n``.line_bank_q; \
    bench.line_queued_row[n] = bench.dut.u_chan``n``.line_row_q; \
    bench.line_queued_column[n] = bench.dut.u_chan``n``.line_col_q; \
    bench.half_queued[n] = {bench.dut.u_chan``n``.g_pc[1].u_sched.enq_fire, bench.dut.u_chan``n``.g_pc[0].u_sched.enq_fire}; \
    bench.half_queued_slot[n] = bench.dut.u_chan``n``.enq_slot; \
    bench.queues_flushed[n] = bench.dut.u_chan``n``.flush; \
  end

  `PARTITION_PROBES(0)
  `PARTITION_PROBES(1)
  `PARTITION_PROBES(2)
  `PARTITION_PROBES(3)
  `PARTITION_PROBES(4)
  `PARTITION_PROBES(5)
  `PARTITION_PROBES(6)
  `PARTITION_PROBES(7)
`undef PARTITION_PROBES

  initial bench.probes_connected = 1;

endmodule
