# Clock nets between tree buffers route on M6 and M7 only. Leaf nets, which end on
# register, SRAM or partition clock pins, keep the signal layers.
set_routing_layers -clock M6-M7
