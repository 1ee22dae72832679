# signals on M2 to M7; clocks on M6 and M7, the trunk and H-tree layers of the plan, where M7 is
# otherwise free; a tenth of every layer left free
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.10
