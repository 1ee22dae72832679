# Liberty of the slice at one corner, and its abstract with the ss run.
# SLICE_ODB, SLICE_SDC, CORNER (ss, tt or ff) and SLICE_VIEWS (output folder) are required.
# SLICE_SPEF is read when given; otherwise a routed database is extracted and a placed one estimated.
# One corner a session: with several loaded, every view gets the slow clock-to-output.

source flow/common/platform.tcl

set corner $::env(CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views
set lib_file $views/zrb_slice_[string toupper $corner].lib

read_db $::env(SLICE_ODB)
read_platform_liberty {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} $corner
set_platform_rc M6

# no driving cell on the clock port, which write_timing_model would count into every arc
set ::timing_model 1
set ::env(WRITE_VIEWS) 1
read_sdc $::env(SLICE_SDC)

# clock tree or not: an untreed clock port drives the registers and gates directly
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk_rb] getNet] getITerms]]
set has_tree [expr {$clock_loads <= 16}]
puts "slice views: $corner, clk_rb drives $clock_loads pins, tree [expr {$has_tree ? "built" : "none"}]"

# A top timed with ideal clocks subtracts the model's clock tree path from every arc, so the arcs
# must include the same insertion. With a tree they are written with propagated clocks. Without
# one the port net is thousands of unbuffered sinks (several ns), so the arcs carry a planned
# ideal latency instead and the tree path is set to that latency below.
set latency [expr {[info exists ::env(SLICE_LATENCY_PS)] ? $::env(SLICE_LATENCY_PS) : 300}]
if {$has_tree} {
  set_propagated_clock [get_clocks clk_rb]
} else {
  set_clock_latency $latency [get_clocks clk_rb]
}

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name zrb_slice_[string toupper $corner] -cell_name zrb_slice $lib_file

# Without a tree the clock pin also carries every sink (above 1 pF), so it is given the input
# of the root buffer that the slice's tree will have.
if {!$has_tree} {
  set root_cap [get_property [get_lib_pins */BUFx12f_ASAP7_75t_L/A] capacitance]
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regsub {(pin\("clk_rb"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text "\\1[format %.4f $root_cap]" text]} {
    error "slice views: no clock pin capacitance in $lib_file"
  }
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)} \
    $text "\\1[format %.5f $latency]\\2[format %.5f $latency]\\3" text]
  if {$count != 2} {
    error "slice views: found $count clock tree paths in $lib_file, expected 2"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}

# the slice owns M1 to M6 over its whole area once routed, so the abstract blocks all of them
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/zrb_slice.lef
}
