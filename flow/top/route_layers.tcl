# Signals on M2 to M7; the trunk and H-tree of clk_rb on M6 and M7, the layers of the plan, where
# M7 is otherwise free; a tenth of every layer left free.
# The router's clock layer range applies to every net of type CLOCK. With the leaf and gate nets
# in it too (692 nets), M6 in the spine overflowed and the router took off their spacing rule
# round after round (35 minutes without an end), so only the skeleton (the port net and the nets
# under the wide-spacing rule) keeps the type; the other clock nets route as signals. Timing
# follows the clocks of the SDC, not the net type.
set block [ord::get_db_block]
set skeleton 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set rule [$net getNonDefaultRule]
  if {[$net getName] eq "clk_rb" || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
    incr skeleton
  } else {
    $net setSigType SIGNAL
    incr leaves
  }
}
puts "route layers: $skeleton skeleton nets on M6-M7, $leaves other clock nets routed as signals"
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.10
