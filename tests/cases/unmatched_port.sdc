# Partition constraints with one constraint on a port that does not exist
source constraints/hbmc_chan.func.sdc
set_input_delay -clock fclk 100 [get_ports line_unknown]
