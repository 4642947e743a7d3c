# Top level: sign-off configuration
include = ["signoff/hbmc.limits.toml", "signoff/hbmc.power.toml"]
# hbmc.power.toml holds the supply feed points, bumps over the M9 straps,
# written by scripts/power_sources.py from the routed DEF
design = "designs/hbmc.json"
patience = 4

[vars]
chan_views = "build/hbmc_chan/views"
# the top's build folder; a trial run's own folder with -D top_out=build/NAME
top_out = "build/hbmc"

[files]
synth = "$top_out/1_synth.v"
odb = "$top_out/6_final.odb"
gds = "$top_out/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbmc.shift.sdc"]

# Port budgets that the specification's limits leave to the implementation.
# Scan ports in functional mode carry 30% of fclk outside, as the SDC says;
# in shift mode every data port has the scan ports' 3 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the partition's views: from its routed layout, or from its placement
# (-D chan_views=build/hbmc_chan/abstract, as CI builds it)
[[macro]]
name = "hbmc_chan"
lef = "$chan_views/hbmc_chan.lef"
gds = "build/hbmc_chan/6_final.gds"
lib = { slow = "$chan_views/hbmc_chan_SS.lib", typical = "$chan_views/hbmc_chan_TT.lib", fast = "$chan_views/hbmc_chan_FF.lib" }

# Hits to an open row issue oldest first (Specification, Partition pipeline), so an entry that waited
# behind a same-address half may not lag once it is the oldest that can issue.
[[goal]]
figure = "bench_max_pick_order_late_cycles"
max = 0

# scan chains stitched after placement; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops take their chain inputs only after placement, when the chains are stitched by location; in functional mode scan_en and test_mode are 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_fclk_n", "rst_pclk*_n", "rst_rclk_n"]
to = ["u_reset_fclk.stage*_reg", "g_reset_pclk[*].u_reset_pclk.stage*_reg", "u_reset_rclk.stage*_reg"]
modes = ["func"]
reason = "Each reset pin clears its own two-flop reset synchronizer at once, which releases two edges after the pin rises. The entry holds in functional mode only, because test_mode bypasses the synchronizers."

[[crossing]]
scheme = "other"
from = ["rst_fclk_n", "rst_pclk*_n", "rst_rclk_n"]
to = ["u_chan*.rst_fclk_n", "u_chan*.rst_pclk_n", "u_chan*.rst_rclk_n"]
modes = ["func"]
reason = "The reset pins go on to the partitions, and each partition synchronizes them with its own hbmc_reset_sync. Those chains are listed and checked in the partition's sign-off."

# completion FIFO reset hand-over
[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_capture.u_fifo.wlead_q_reg", "g_slice[*].u_capture.u_fifo.wack_q_reg", "g_slice[*].u_capture.u_fifo.rlead_q_reg", "g_slice[*].u_capture.u_fifo.rack_q_reg"]
to = ["g_slice[*].u_capture.u_fifo.u_w_to_r.stage1[*]_reg", "g_slice[*].u_capture.u_fifo.u_r_to_w.stage1[*]_reg"]
reason = "A reset of either side of a completion FIFO clears both. The side in reset raises its lead, a register that passes two flops into the other clock, where the other side follows, clears its pointer and raises its confirmation, which passes two flops back. The leading side keeps its pointer until the confirmation arrives, clears it one edge later and leaves reset one edge after that, once the other side's pointer reads 0. The following side leaves reset one edge after the lead falls. Each is a level held until the other side has seen it, and a new lead waits until the last confirmation has fallen."

# completion FIFO pointers and status
[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_capture.u_fifo.u_wptr_to_r.d[*]_reg", "g_slice[*].u_capture.u_fifo.rptr_gray[*]_reg", "g_slice[*].u_capture.u_fifo.rptr_bin[3]_reg"]
reason = "Each completion FIFO's write and read pointers cross in Gray code from registers on their own clock, so one bit changes per edge. The constraints hold each bit within one fclk period, so the far side may see a pointer move by more than one entry at an edge, and the fclk side then reads the new entries one per cycle. That bound is shorter than the write pointer's pclk period, so its bits arrive in the order in which they changed and every reading is a pointer that was held; the read pointer, which moves on fclk, keeps that order while the clock arrival of its registers spreads less than the delay of its fastest bit. The read pointer's top bit is the binary bit, which equals the Gray bit, so synthesis merged the two. Across a reset, a side clears its pointer only while the other side is held in reset by the hand-over, so the fclk side never reads an event that was written before an fclk reset."

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_capture.reads_zero_reg"]
to = ["g_slice[*].u_capture.u_reads_idle_sync.stage1_reg"]
reason = "No read outstanding is a level registered on pclk and read on fclk through two flops. The slice waits for it and the partition's line_idle to hold together for eight fclk cycles before it ends the drain after an fclk reset."

[[crossing]]
scheme = "synchroniser"
from = ["rst_pclk*_n"]
to = ["g_slice[*].u_slice.u_pclk_reset_sync.stage1_reg"]
reason = "Each slice reads its channel's pclk reset pin through two fclk flops, as a level that lasts at least four pclk cycles, to abort the channel's busy slots."

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_req_reg", "u_top_regs.u_handshake.ack_q_reg", "u_reset_fclk.stage2_reg"]
to = ["u_top_regs.u_handshake.u_req_sync.stage1_reg", "u_ring_node.u_ack_sync.stage1_reg"]
reason = "The register handshake is four-phase. The ring node's request is registered on rclk and the acknowledge on fclk, and each is read through two flops. The acknowledge is ANDed with the fclk reset, which can only cut it short, and the ring node waits for a stale acknowledge to fall before it raises a new request."

# handshake fields, FIFO storage and constants
[[crossing]]
scheme = "qualified"
from = ["reg_addr[*]_reg", "reg_write_reg", "reg_wdata[*]_reg"]
reason = "The ring node loads the access fields before it raises the request and holds them until the acknowledge has fallen. The fclk side uses them only in the access cycle that the synchronized request starts."

[[crossing]]
scheme = "qualified"
from = ["reg_rdata[*]_reg"]
to = ["ring_data[*]_reg"]
reason = "The read data is loaded in the access cycle, before the acknowledge rises, and held while it is up. The ring node takes it only once it sees the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["g_slice[*].u_capture.u_fifo.g_entry[*].entry_data[*]_reg"]
reason = "A completion FIFO entry is written on pclk at the edge that advances the write pointer, and is read on fclk only after that pointer has passed its two-flop synchronizer. The FIFO takes at most one entry per pclk cycle and is read every fclk cycle, so it never fills. After a reset of either side, the fclk side reads nothing until both pointers have been cleared under the reset hand-over, so no entry written before the reset is read after it."
