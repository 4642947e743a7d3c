# Channel partition, functional mode

# Clocks
create_clock -name fclk -period 943 [get_ports fclk]
create_clock -name pclk -period 1250 [get_ports pclk]
create_clock -name rclk -period 5000 [get_ports rclk]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 28.3 [get_clocks fclk]
set_clock_uncertainty -setup 37.5 [get_clocks pclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks {fclk pclk rclk}]

# Functional mode: the clock roots take their functional clocks and the resets their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Port budgets, derived from the top's:
#   line_ inputs come from the join slice's registers, which sit in the band
#   right below the partition. Clock-to-output at SS (about 60 ps), one buffer
#   and some 30 um of wire (about 60 ps) and the 100 ps skew allowed between
#   the levels' fclk trees take about 220 ps. The partition is given half the
#   period, 470 ps, so that the rest stays with the top for the wire.
#   line_ outputs run to the slice and to the crossbar at the centre of the
#   band, up to about 230 um away, so they get the same half period.
#   cmd_ and tag_ outputs go straight down to the top's pins, whose external
#   delays are 625 ps and 500 ps. The wire across the 30 um band with its
#   port buffer takes about 50 ps and the skew between the partition's pclk
#   registers and the top's capture registers 25 ps, giving 700 ps and 575 ps.
#   ring_ ports hop to the neighbouring node over a 2 to 4 um channel, so the
#   5 ns period is split evenly, 2500 ps each way, as at the top.
#   Hold is counted from 0 ps on every port, as at the top.

# Line interface, fclk
set fclk_outside [at_mean_arrival fclk]
set line_inputs [get_ports {line_valid line_write line_mask[*] line_slot[*] line_bank[*] line_row[*] line_col[*]}]
set_input_delay {*}$fclk_outside -max 470 $line_inputs
set_input_delay {*}$fclk_outside -min 0 $line_inputs
set line_outputs [get_ports {line_credit line_open line_idle}]
set_output_delay {*}$fclk_outside -max 470 $line_outputs
set_output_delay {*}$fclk_outside -min 0 $line_outputs

# Command slots and tags, pclk
set pclk_outside [at_mean_arrival pclk]
set_output_delay {*}$pclk_outside -max 700 [get_ports cmd_*]
set_output_delay {*}$pclk_outside -min 0 [get_ports cmd_*]
set_output_delay {*}$pclk_outside -max 575 [get_ports tag_*]
set_output_delay {*}$pclk_outside -min 0 [get_ports tag_*]

# Register ring, rclk
set rclk_outside [at_mean_arrival rclk]
set_input_delay {*}$rclk_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$rclk_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$rclk_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$rclk_outside -min 0 [get_ports ring_out_*]

# Scan ports, on each chain's own clock with the line interface's budget
set_input_delay {*}$fclk_outside -max 470 [get_ports scan_in0]
set_input_delay {*}$fclk_outside -min 0 [get_ports scan_in0]
set_output_delay {*}$fclk_outside -max 470 [get_ports scan_out0]
set_output_delay {*}$fclk_outside -min 0 [get_ports scan_out0]
set_input_delay {*}$pclk_outside -max 470 [get_ports {scan_in1 scan_in2 scan_in3 scan_in4}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in1 scan_in2 scan_in3 scan_in4}]
set_output_delay {*}$pclk_outside -max 470 [get_ports {scan_out1 scan_out2 scan_out3 scan_out4}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out1 scan_out2 scan_out3 scan_out4}]
set_input_delay {*}$rclk_outside -max 470 [get_ports scan_in5]
set_input_delay {*}$rclk_outside -min 0 [get_ports scan_in5]
set_output_delay {*}$rclk_outside -max 470 [get_ports scan_out5]
set_output_delay {*}$rclk_outside -min 0 [get_ports scan_out5]

# Resets
# A reset is bounded with -ignore_clock_latency, so its input delay counts
# from the ideal edge. Referenced to the tree's mean arrival, it would put the
# launch side's latency into a bound that leaves out the capture side's.
set_input_delay -clock fclk 0 [get_ports rst_fclk_n]
set_input_delay -clock pclk 0 [get_ports rst_pclk_n]
set_input_delay -clock rclk 0 [get_ports rst_rclk_n]
# Each reset asserts at any time and is released by its two-stage synchronizer,
# so only its delay is held, to one period of its own clock
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_fclk_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_pclk_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_rclk_n]
# An asynchronous assertion has no hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_fclk_n rst_pclk_n rst_rclk_n}]

# Crossings
# The input queue passes Gray pointers and the line_open and line_idle states
# through two-flop synchronizers. Each crossing is bounded to the fclk period,
# so a pointer never changes twice before the other side samples it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fclk]
# An input queue entry is read on pclk only after its write pointer has passed
# the two-flop synchronizer, so its data has a whole pclk period to settle.
# This bound on the entries takes precedence over the fclk one above.
set_max_delay 1250 -ignore_clock_latency -from [get_pins u_queue.g_entry*.entry_data*_reg/CLK] -to [get_clocks pclk]
# The ring node reaches the pclk registers by a four-phase handshake whose
# fields are stable while the request is up. The bound is one pclk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks rclk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks rclk]
