# Top functional constraints with fclk at 400 ps
# The committed constraints are read with the period replaced, so every
# other constraint stays as it is and only the fclk paths must fail.
set source [open constraints/hbmc.func.sdc]
set text [read $source]
close $source
eval [string map {"-name fclk -period 943" "-name fclk -period 400"} $text]
