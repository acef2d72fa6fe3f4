# Global route reserves more of M2 and M3 for pin access and the detailed router, and less above.
# The platform's 0.25 on every layer is set at the floorplan and kept in the database, so the
# change comes here, after placement has used the stock value.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
