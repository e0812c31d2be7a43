# Global routing layers and capacity

source flow/modes.tcl
source flow/repair_margins.tcl
source flow/via_resistance.tcl

# Signals keep to Metal1 to Metal5. Metal1 carries the rails and the cell
# pins, so it keeps half its tracks in reserve, and the layers above keep
# less. With 0.55 on Metal2 the router met 593 tracks of demand over the
# reduced capacity. With 0.4 it meets 18, all in one spot west of bank 3
# where every north-south wire of the transform band passes, and every
# gcell still has free tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
