# Global routing layers and capacity

# Metal2 and Metal3 carry most of the pin access, so global routing leaves them
# the most room, which keeps the detailed router from crowding them.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
