# ECO on the routed database: the setup, hold and slew misses that remain
# after extraction are repaired, the touched nets routed again
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $build_dir/eco
file mkdir $out_dir
read_db $build_dir/route/$design.odb
read_libraries
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $place_dont_use]

set block [ord::get_db_block]
set rcx_rules $platform/rcx_patterns.rules

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "Setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

# Each net's pins and their places, to find the nets that the repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Extraction drops the router's patches from the database in memory, so the
# routed database is written first, and again after the ECO's own route
write_db $out_dir/$design.odb
extract $out_dir/before.spef
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out_dir/before_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/before_electrical.rpt

# ECO_REPAIR=off measures and passes the database on unchanged, for a pass
# that has no time for another detailed route
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "off"}]
if {![misses] || !$repair} {
  puts [expr {$repair ? "Nothing to repair" : "Repair left out (ECO_REPAIR off)"}]
  exit
}

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The clock tree stays as it is. Setup repair swaps cells in the fan-in of
# its worst endpoints to SLVT, and that fan-in runs through the launching
# registers into the tree: in the release run of 7a345e7 it turned seven
# tree buffers from the root to one leaf into SLVT in the tree stage, which
# clocked the registers below them up to 34 ps earlier and set the port
# registers at -37.2 to +39.3 ps of the mean at SS instead of the tree's
# -23.1 to +34.9 ps (placement parasitics on the global routes). Every
# buffer that drives a clock net is kept from repair. The clock gates are
# not: their enable and scan-enable nets need buffers, and repair stops
# (RSZ-3006) on a net whose load it may not touch.
set kept 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
      && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Clock buffers kept from repair: $kept"

# repair
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations

# Hold into cfg_clk registers is left out, as in the clock tree stage
set_false_path -hold -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]
repair_timing -hold -hold_margin 5
unset_path_exceptions -hold -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk]

# Only new and resized cells move: the others are locked while the placement
# is legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires, so that the router routes them again
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Repair touched $touched nets"
# On a routed block the global router counts every detailed wire as used
# capacity, so the touched nets meet overflow. Without -allow_congestion it
# then, by its source (updateDirtyRoutes), takes the wires of every net
# through the overflowing tiles off and routes them again, up to 31 rounds,
# and stops with an error if overflow is left; in eco-1 (5,455 touched
# nets) it ran 95 minutes without output.
# Here the overflow is left to the detailed router, which resolves it.
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $out_dir/congestion.rpt
global_connect

# ROUTE_ITERATIONS caps the router's repair passes, as in route.tcl
set iterations {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
# The router can stop on a routed block with DRT-1231 (a pin without an
# access point) on nets that the repair did not touch. Then every signal wire
# is destroyed and the whole block routed again on its guides.
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$iterations} message]} {
  if {![string match *1231* $message]} {
    error $message
  }
  puts "Detailed route stopped: $message"
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Destroyed the wires of $destroyed nets; routing again on the guides"
  detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$iterations
}
check_antennas -report_file $out_dir/antennas.rpt
write_db $out_dir/$design.odb

extract $out_dir/after.spef
puts "After the ECO"
misses
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out_dir/after_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/after_electrical.rpt
report_design_area
