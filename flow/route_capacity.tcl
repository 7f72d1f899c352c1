# Global routing capacity

# Reserve capacity by layer
# met1 carries the cell rails and most pin access, and met2 the pin escapes,
# so these keep the most room for the detailed router. met3 and met4 take the
# long wires. The congestion map set the values: with 0.5, 0.35, 0.2 and 0.15
# about 70 edges overflowed by a track, horizontal ones in the central
# channel and vertical ones (met2) in the east band, where wires crowd to the
# read-address pins on the east face of u_bank_7 next to the roi_ logic.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
