# extraction, read at each corner
proc extract_and_read {spef corners} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# pins of each signal net with their cells' masters and places, to find the nets an ECO touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# the global router's estimate where the database holds its guides, else the placement estimate
proc estimate_routed {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "placement estimate: $message"
    estimate_parasitics -placement
  }
}
