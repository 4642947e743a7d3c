# Channel partition: sign-off configuration
include = "signoff/hbmc_chan.limits.toml"
design = "designs/hbmc_chan.json"

[files]
synth = "build/hbmc_chan/1_synth.v"
odb = "build/hbmc_chan/6_final.odb"
gds = "build/hbmc_chan/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbmc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbmc_chan.shift.sdc"]

# partition port budgets, derived from the top's in the specification,
# section Partition port budgets
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 0.7]
load_ff = 5

[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 0.575]
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# models of the RTL's wrappers and macro, for the bench at this level
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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
from = ["rst_fclk_n", "rst_pclk_n", "rst_rclk_n"]
to = ["u_fclk_reset.stage*_reg", "u_pclk_reset.stage*_reg", "u_rclk_reset.stage*_reg"]
modes = ["func"]
reason = "Each reset pin clears its own two-flop reset synchronizer at once, which releases two edges after the pin rises. The entry holds in functional mode only, because test_mode bypasses the synchronizers."

# input queue reset hand-over
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.wlead_q_reg", "u_queue.wack_q_reg", "u_queue.rlead_q_reg", "u_queue.rack_q_reg"]
to = ["u_queue.u_w_to_r.stage1[*]_reg", "u_queue.u_r_to_w.stage1[*]_reg"]
reason = "A reset of either side of the input queue clears both. The side in reset raises its lead, a register that passes two flops into the other clock, where the other side follows, clears its pointer and raises its confirmation, which passes two flops back. The leading side keeps its pointer until the confirmation arrives, clears it one edge later and leaves reset one edge after that, once the other side's pointer reads 0. The following side leaves reset one edge after the lead falls. Each is a level held until the other side has seen it, and a new lead waits until the last confirmation has fallen."

# input queue pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.u_wptr_to_r.d[*]_reg", "u_queue.rptr_gray[*]_reg", "u_queue.rptr_bin[5]_reg"]
reason = "The input queue's write and read pointers cross in Gray code from registers on their own clock, so one bit changes per edge. The constraints hold each bit within one fclk period, so the far side may see the pointer move by more than one entry at an edge, and the write side counts the entries between successive readings of the read pointer and returns one credit for each. That bound is shorter than the read pointer's pclk period, so its bits arrive in the order in which they changed and every reading is a pointer that was held; the write pointer, which moves on fclk, keeps that order while the clock arrival of its registers spreads less than the delay of its fastest bit. The read pointer's top bit is the binary bit, which equals the Gray bit, so synthesis merged the two. Across a reset, a side clears its pointer only while the other side is held in reset by the hand-over, so neither side sees the other's pointer move while it is out of reset, except by a write or a read made after the reset."

# line status
[[crossing]]
scheme = "synchroniser"
from = ["open_q_reg", "idle_q_reg"]
to = ["u_state_sync.stage1[*]_reg"]
reason = "line_open and line_idle are levels registered on pclk and read on fclk through two flops each. The slice uses each one alone and waits for line_idle to hold for eight fclk cycles before it ends a drain, so the two bits may arrive a cycle apart."

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_req_reg", "u_regs.u_handshake.ack_q_reg", "u_pclk_reset.stage2_reg"]
to = ["u_regs.u_handshake.u_req_sync.stage1_reg", "u_ring_node.u_ack_sync.stage1_reg"]
reason = "The register handshake is four-phase. The ring node's request is registered on rclk and the acknowledge on pclk, and each is read through two flops. The acknowledge is ANDed with the pclk reset, which can only cut it short, and the ring node waits for a stale acknowledge to fall before it raises a new request."

# handshake fields and queue storage
[[crossing]]
scheme = "qualified"
from = ["reg_addr[*]_reg", "reg_write_reg", "reg_wdata[*]_reg"]
reason = "The ring node loads the access fields before it raises the request and holds them until the acknowledge has fallen. The pclk side uses them only in the access cycle that the synchronized request starts."

[[crossing]]
scheme = "qualified"
from = ["reg_rdata[*]_reg"]
to = ["ring_out_data[*]_reg"]
reason = "The read data is loaded in the access cycle, before the acknowledge rises, and held while it is up. The ring node takes it only once it sees the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_queue.g_entry[*].entry_data[*]_reg"]
reason = "An input queue entry is written on fclk at the edge that advances the write pointer. The splitter loads it on pclk only after that pointer has passed its two-flop synchronizer and made the queue non-empty. The crossbar holds one credit per entry and gets it back only after the read pointer has come back through its own synchronizer, so an unread entry is never overwritten. After a reset of either side the write side stays in reset, with line_credit held low and the channel reading closed, until the read side has cleared its pointer and that 0 has come back, so no credit returns for an entry that was not written after the reset."
