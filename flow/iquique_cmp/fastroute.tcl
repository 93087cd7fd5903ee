# Global routing layers

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Keep Metal2 and Metal3 light, since crowding them slows detailed routing.
# Metal3 at 0.4: the partitions' abstracts block Metal1 to TopMetal1, so
# every east-west signal above them runs in the north strip between their
# top edge and the notch, and at 0.5 three of the strip's gcells above
# u_partition1 kept a one-track overflow through 60 extra iterations.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
