# Routing layers
# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for detailed routing
# M2 and M3 hold the pin access of the spine, and M4 some of it. M5 to M7 reach the pins only
# through vias and are free over the macro rows but for the straps, so less is held back there,
# and the long nets of the spine find their room over the macros.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
