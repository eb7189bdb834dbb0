# Routing layers and the share of each layer that global routing holds back.
# Only the routing stages read this file, so that a change to it restarts
# the flow at global routing.

# TopMetal2 belongs to the chip. Metal2 and Metal3 are held back less than
# the layers above usually are, because the engines' local nets need them.
# With 65 and 50 percent held back, their demand moved to Metal4 and Metal5
# over the trellis and global routing overflowed there.
proc set_routing_resources {} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

    # The detailed router also lays TopMetal1 wires off the layer's tracks,
    # where a Metal5 wire ends, and lost track of their spacing to the straps
    # and to other wires. The flag holds the layer to its tracks.
    # It steers the router's search only, and leaves its rule check as it is.
    [[ord::get_db_tech] findLayer TopMetal1] setRightWayOnGridOnly 1
}
