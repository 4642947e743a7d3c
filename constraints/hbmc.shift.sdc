# Top level, scan shift mode

# Clock, sclk through the test muxes into every clock root
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# Shift mode: the clock muxes pass sclk and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains and the other data ports, sclk, with 30% of the period outside
set sclk_outside [at_mean_arrival sclk]
set data_inputs [get_ports -filter "direction == input" {scan_in* req* rel* ecc* ring_in_*}]
set data_outputs [all_outputs]
set_input_delay {*}$sclk_outside -max 3000 $data_inputs
set_input_delay {*}$sclk_outside -min 0 $data_inputs
set_output_delay {*}$sclk_outside -max 3000 $data_outputs
set_output_delay {*}$sclk_outside -min 0 $data_outputs

# Functional captures
# With scan_en at 1 every SDFH scan flop loads SI, and its next state does not
# depend on D, so no path that ends on a D pin is captured while shifting.
# scripts/check_scan_enable.py proves both on the netlist: the Liberty function
# with SE at 1, and SE of every such flop on scan_en through buffers only.
# A netlist from before the scan swap has plain flops, which keep D timed.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# Resets
set_input_delay -clock sclk 0 [get_ports {rst_fclk_n rst_pclk*_n rst_rclk_n}]
# With test_mode at 1 each reset pin reaches its flops and the gated valid
# outputs directly and may change at any time, so only its delay is held, to
# half the shift period, which leaves 1.5 ns after the outputs' own budget
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_fclk_n rst_pclk*_n rst_rclk_n}]
# An asynchronous reset has no hold relation to the shift clock
set_false_path -hold -from [get_ports {rst_fclk_n rst_pclk*_n rst_rclk_n}]
