# Top level, functional mode

set channels {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name fclk -period 943 [get_ports fclk]
foreach c $channels {
    create_clock -name pclk$c -period 1250 [get_ports pclk$c]
}
create_clock -name rclk -period 5000 [get_ports rclk]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 28.3 [get_clocks fclk]
set_clock_uncertainty -setup 37.5 [get_clocks pclk*]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: the clock muxes pass the functional clocks and the resets their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds the unused shift clock low
set_case_analysis 0 [get_ports sclk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# Request and release ports, fclk
set fclk_outside [at_mean_arrival fclk]
set fabric_inputs [get_ports -filter "direction == input" {req* rel*}]
set fabric_outputs [get_ports -filter "direction == output" {req* rel*}]
set_input_delay {*}$fclk_outside -max 420 $fabric_inputs
set_input_delay {*}$fclk_outside -min 0 $fabric_inputs
set_output_delay {*}$fclk_outside -max 420 $fabric_outputs
set_output_delay {*}$fclk_outside -min 0 $fabric_outputs

# Command slots, tags and ECC status, pclk of each channel
foreach c $channels {
    set pclk_outside [at_mean_arrival pclk$c]
    set_output_delay {*}$pclk_outside -max 625 [get_ports cmd${c}_*]
    set_output_delay {*}$pclk_outside -min 0 [get_ports cmd${c}_*]
    set_output_delay {*}$pclk_outside -max 500 [get_ports tag${c}_*]
    set_output_delay {*}$pclk_outside -min 0 [get_ports tag${c}_*]
    set_input_delay {*}$pclk_outside -max 500 [get_ports ecc${c}_*]
    set_input_delay {*}$pclk_outside -min 0 [get_ports ecc${c}_*]
}

# Register ring, rclk
set rclk_outside [at_mean_arrival rclk]
set_input_delay {*}$rclk_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$rclk_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$rclk_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$rclk_outside -min 0 [get_ports ring_out_*]

# Scan ports, on each chain's own clock with 280 ps outside, 30% of fclk
# Chains 0 to 7 are the top's fclk chains, 8 to 15 its pclk chains and 16 its
# ring chain. Partition c has chains 17+6c (fclk), 18+6c to 21+6c (pclk) and
# 22+6c (rclk).
set chain_clocks {fclk fclk fclk fclk fclk fclk fclk fclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7 rclk}
foreach c $channels {
    lappend chain_clocks fclk pclk$c pclk$c pclk$c pclk$c rclk
}
set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 280 [get_ports scan_in$chain]
    set_input_delay {*}$outside -min 0 [get_ports scan_in$chain]
    set_output_delay {*}$outside -max 280 [get_ports scan_out$chain]
    set_output_delay {*}$outside -min 0 [get_ports scan_out$chain]
    incr chain
}

# Resets
# A reset is bounded with -ignore_clock_latency, so its input delay counts
# from the ideal edge. Referenced to the tree's mean arrival, it would put the
# launch side's latency into a bound that leaves out the capture side's.
set_input_delay -clock fclk 0 [get_ports rst_fclk_n]
set_input_delay -clock rclk 0 [get_ports rst_rclk_n]
foreach c $channels {
    set_input_delay -clock pclk$c 0 [get_ports rst_pclk${c}_n]
}
# Each reset asserts at any time and is released by the synchronizers of both
# levels, so only its delay is held, to one period of its own clock. A pclk
# reset also reaches an fclk synchronizer in the join slice, which is held to
# the same period through the pclk bound.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_fclk_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_pclk*_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_rclk_n]
# An asynchronous assertion has no hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_fclk_n rst_pclk*_n rst_rclk_n}]

# Crossings
# Completion capture passes its event FIFO's Gray pointers and the idle state
# from each pclk to fclk through two-flop synchronizers. Each crossing is
# bounded to the fclk period, so a pointer never changes twice before the
# other side samples it.
foreach c $channels {
    set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk$c] -to [get_clocks fclk]
    set_max_delay 943 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk$c]
}
# The ring node reaches the fclk registers by a four-phase handshake whose
# fields are stable while the request is up. The bound is one fclk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks fclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks rclk]
# The clocks are asynchronous, so a crossing has no hold relation
foreach c $channels {
    set_false_path -hold -from [get_clocks pclk$c] -to [get_clocks fclk]
    set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk$c]
}
set_false_path -hold -from [get_clocks rclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk]
