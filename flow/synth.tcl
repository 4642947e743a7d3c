# Synthesis

yosys -import

set level $::env(LEVEL)
set out build/$level
if {[info exists ::env(FLOW_OUT)]} {
    set out $::env(FLOW_OUT)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
file mkdir $out

# Read cell views as black boxes
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib $lib_dir/fakeregfile_64x64.lib

# Read the partition as a black box at the top
set common [glob rtl/common/*.sv]
set chan [glob rtl/chan/*.sv]
if {$level eq "hbmc"} {
    read_slang --keep-hierarchy --ignore-assertions --top hbmc_chan {*}[lsort [concat $common $chan]]
    blackbox hbmc_chan
    delete *
    set files [concat $common [glob rtl/top/*.sv]]
} else {
    set files [concat $common $chan]
}

# Read the RTL
read_slang --keep-hierarchy --ignore-assertions --top $level {*}[lsort $files]
hierarchy -check -top $level

# Coarse synthesis, flat so that ABC sees paths across the units; cells keep
# their hierarchical instance names
synth -top $level -flatten -noabc
opt -purge

# Gate each group of four or more flops that share an enable
# The port stages and the crossbar keep plain enables. Their enables come out
# of the arbitration late in the cycle, and a gate sees its clock about
# 235 ps before its registers and needs up to 150 ps of setup (top run 16).
# The release buffers keep them too, because rel<c>_ready arrives 420 ps
# into the cycle.
if {$level eq "hbmc"} {
    dffunmap -ce-only t:\$_DFFE_* a:src=*hbmc_port.sv* a:src=*hbmc_xbar.sv* a:src=*hbmc_release_buffer.sv* %u %u %i
}
clockgate -pos hbmc_clock_gate enable:clk:gclk -min_net_size 4

# Connect every inserted gate's test enable to scan_en, so that shift clocks
# every flop
tee -q -o $out/clock_gates.txt select -list t:hbmc_clock_gate
set list_file [open $out/clock_gates.txt]
set gate_names [split [string trim [read $list_file]] "\n"]
close $list_file
yosys cd $level
foreach gate_name $gate_names {
    connect -port [lindex [split $gate_name /] end] test_enable scan_en
}
yosys cd ..
puts "synth: [llength $gate_names] clock gates inserted"

# Map the clock gate wrapper onto the kit's ICG, test enable on SE
set map_file $out/clock_gate_map.v
set map [open $map_file w]
puts $map "module hbmc_clock_gate (input clk, input enable, input test_enable, output gclk);"
puts $map "    ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));"
puts $map "endmodule"
close $map
techmap -map $map_file
hierarchy -top $level

# Name each flop after the register it holds
renames -wire -suffix _reg

# Map flops; DFFHQx4 has no scan twin
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4* -dont_use *DFFL* -dont_use SDF*
opt

# Map logic for the level's fastest clock at SS
setundef -zero
set target_ps [expr {$level eq "hbmc" ? 700 : 900}]
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
# ABC maps to LVT only, and timing repair moves critical cells to SLVT later,
# which keeps SLVT well under a third of the cells
set abc_args {}
foreach lib [lsearch -all -inline $slow_libs *_LVT_*] {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -constr $out/abc.constr -D $target_ps

# Clean up for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write the netlist
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
