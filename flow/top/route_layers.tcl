# signals on M2 to M7, clocks on M4 to M7; a tenth of every layer left free
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
