# Global routing preparation

# Repair slew toward the tighter limit
# The margin is set for this step alone, so that placement keeps its own.
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)

# Bar inverters from the repair
# The floorplan check follows a scan chain through buffers only.
set_dont_use {INV* CKINV*}

# Keep less of each layer in reserve
# The platform holds back a quarter of every layer, which overflowed the
# engine's macro channels by over 9,000 tracks. A tenth, and a fifth of M2
# under the rails, leaves the router enough.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M2 0.20
