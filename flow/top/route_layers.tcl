# Signals on M2 to M7; the trunk and H-tree of clk_rb on M6 and M7, the layers of the plan, where
# M7 is otherwise free; a tenth of every layer left free.
# The router's clock layer range applies to every net of type CLOCK. With the leaf and gate nets
# in it too (692 nets), M6 in the spine overflowed and the router took off their spacing rule
# round after round (35 minutes without an end); with the delay-buffer nets that inherit the
# wide-spacing rule in it (54 nets), it dropped the rule one net a round, 6 minutes a round.
# So only the skeleton (the port net and the buffer outputs clk_rb_*_out that the clock stage
# builds) keeps the clock type and the wide-spacing rule; the port copies' branches up the
# channels do not (with them on M6 and M7 the router dropped the rule round after round again,
# trial T13b); the other clock nets route as signals
# at the default rule. Timing follows the clocks of the SDC, not the net type.
set block [ord::get_db_block]
set skeleton 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getName] eq "clk_rb" || ([string match clk_rb_*_out [$net getName]] && ![string match clk_rb_*copy* [$net getName]])} {
    incr skeleton
  } else {
    $net setSigType SIGNAL
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "route layers: $skeleton skeleton nets on M6-M7, $leaves other clock nets routed as signals"
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.10
