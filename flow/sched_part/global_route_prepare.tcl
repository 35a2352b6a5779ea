# LAYER ADJUSTMENTS
# The SRAMs block M1 to M4, so every wire that crosses them runs on M5 and M6, which also carry the straps.
# These two layers have little pin access to reserve room for, and keep more of their tracks for global routing.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
