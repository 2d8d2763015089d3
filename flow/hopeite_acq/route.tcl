# Global-route capacity by layer. Keeping Metal2 free for pin access
# roughly halves detailed routing on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
