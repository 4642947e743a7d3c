# Global-route adjustments for the top's final route
#
# The detailed router follows the guides of this route. With a quarter of
# every layer kept, the top's band stood at 75 to 91% of M2 in global route
# (a trial on top run 28's placement), and M2 is where the router reaches the
# cells' pins; run 26's detailed route needed about 7.5 h. Keeping half of
# M2 and 40% of M3 for pin access, and 15% of M4 to M7, moves the long wires
# up: the same trial then put 28% less wire on M2 and more on M4 to M7,
# without overflow.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
puts "grt: the final route keeps 50% of M2, 40% of M3 and 15% of M4 to M7"
