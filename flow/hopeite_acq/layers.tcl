# Signal layers for placement and routing; the placer's congestion model
# reads the adjustment set here, the router gets its own (route.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
