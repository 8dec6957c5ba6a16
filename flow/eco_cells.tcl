# ECO with new cells on the swap ECO's database, routed whole again
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] skew.tcl]
set_thread_count $threads

set out_dir $build_dir/eco_cells
file mkdir $out_dir
set step $::env(ECO_STEP)

# Detailed route in a session of its own, since the router and the timer
# do not fit in memory together (eco-2). Every signal wire comes off and
# the whole block routes along the guides: a route of the changed nets
# alone over the kept wires still ran its first pass over the whole die and
# stood at 2.35 million markers at 30% of it (eco-6).
if {$step eq "reroute"} {
  read_db $out_dir/repaired.odb
  set block [ord::get_db_block]
  # every signal net must have guides: one without them stops the router
  # (DRT-0222, L18)
  set unwired 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  puts "Detailed wires taken off: $unwired nets"
  if {[llength $unguided]} {
    error "nets without guides: [lrange $unguided 0 19] ([llength $unguided] in all)"
  }
  set end_iteration 40
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set end_iteration $::env(ROUTE_ITERATIONS)
  }
  detailed_route -output_drc $out_dir/drc.rpt \
    -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration
  check_antennas -report_file $out_dir/antennas.rpt
  report_design_area
  write_db $out_dir/$design.odb
  exit
}

# Global routes for the nets without wires, started by the repair session.
# The global
# router counts the detailed wires of every other net as blockages (its
# resources on M2 fall from 1.43 to 0.81 million tracks), so the routing
# stage's derating of 0.22, meant for a block without wires, is left out,
# and what overflow remains is left to the detailed router.
if {$step eq "guides"} {
  read_db $out_dir/unrouted.odb
  read_libraries
  set ::clock_tree_built 1
  read_constraints flow
  set_parasitics
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 \
    -critical_nets_percentage 10 -resistance_aware -allow_congestion -verbose
  report_design_area
  write_db $out_dir/repaired.odb
  exit
}

# Repair session
read_db $build_dir/eco/$design.odb
read_libraries
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $place_dont_use]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/before.spef
}
proc figures {label} {
  puts [format "%s: setup %.2f ps, TNS %.3f ns, hold %.2f ps, %d slew and %d capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
figures "Extraction of the detailed route"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/before_paths.rpt

# Each cell as it stands: master, place and the net on each pin, so that
# the nets of every new, resized, moved or re-pinned cell lose their wires
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Port registers: the top times its paths to and from the block on one
# clock arrival, so each port register's arrival must stay within the
# specification's spread of their mean. A useful-skew move of the routing
# stage judged on global routes can leave one beyond it on the extraction
# (u_copy.row_open in signoff-11: 63.3 ps after the mean at SS against
# 46.875 ps). Such a register moves up its chain of delay buffers, one
# buffer at a time, until it lies within eco_port_window of the mean at the
# slow corner; a delay buffer left driving nothing is taken out. The setup
# and hold repairs below then see the new arrival. Registers that lie too
# early have no buffer to leave and are only reported. The port registers
# here are the flops on paths from and to every port but the clock and the
# scan ports, the resets and cfg_clken included, and the mean is theirs;
# the window leaves 1.875 ps of the specification's 46.875 ps to the route
# that follows. With 40 ps, row_open moved two buffers up to 17 ps after
# the mean, and its own input path, which the tree had given useful skew,
# then missed setup by 14.9 ps; one buffer leaves it at 42.9 ps. The flow's
# arrivals read about 2 ps more than the sign-off's (65.6 against 63.3 ps
# for row_open in signoff-11).
set eco_port_window 45.0
proc clk_arrival {name} {
  return [expr {[get_property [get_pins $name/CLK] arrival_max_rise]}]
}
set eco_ports [dict keys [port_registers $block {clk scan_en test_mode}]]
set clocked {}
foreach name $eco_ports {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] && [get_name [get_property $pin clocks]] eq "clk"
      && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
    lappend clocked $name
  }
}
proc port_mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clk_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}
set port_mean [port_mean $clocked]
puts [format "Port registers of clk: %d, mean clock arrival %.1f ps" [llength $clocked] $port_mean]
set port_moves 0
set port_moved {}
foreach name $clocked {
  set offset [expr {[clk_arrival $name] - $port_mean}]
  if {$offset < -$eco_port_window} {
    puts [format "Port register %s: %.1f ps before the mean, left as it is" $name [expr {-$offset}]]
    continue
  }
  while {$offset > $eco_port_window} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock [$inst findITerm CLK]
    set driver_inst [[driver_of [$clock getNet]] getInst]
    if {![string match clock_delay_* [$driver_inst getName]]} {
      puts [format "Port register %s: %.1f ps after the mean on a leaf (%s), left as it is" $name $offset [$driver_inst getName]]
      break
    }
    set old_net [$clock getNet]
    set target [[$driver_inst findITerm A] getNet]
    $clock disconnect
    $clock connect $target
    set was $offset
    set offset [expr {[clk_arrival $name] - $port_mean}]
    puts [format "Port register %s: from %s to its input, %.1f ps to %.1f ps after the mean" \
      $name [$driver_inst getName] $was $offset]
    incr port_moves
    lappend port_moved $name
    if {[llength [$old_net getITerms]] == 1} {
      puts "Delay buffer [$driver_inst getName] drives nothing; taken out"
      $driver_inst setDoNotTouch 0
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $old_net
    }
  }
}
puts "Port register moves: $port_moves"

# Useful skew on the extraction, one pass of the routing stage's step
# (flow/skew.tcl) with the port registers' own mean and window. The worst
# path of signoff-11 runs from the input wr_commit_pos[6] over about 140 ps
# of wire to u_fetch.commit_line_q[7], whose clock arrives about 37 ps
# before the port registers' mean; the routing stage's pass, which counts
# from the mean of every register within 30 ps, could not move it later.
# A register moves only where the side that the move brings closer keeps
# skew_step and skew_guard of hold slack; the moves come before the
# placement estimates, as in the routing stage (EST-0104 otherwise).
set skew_step 25.0
set skew_guard 5.0
set skew_port_window $eco_port_window
set skew_ports [dict create]
foreach name $clocked {
  dict set skew_ports $name 1
}
set skew_moved [dict create]
foreach name $port_moved {
  dict set skew_moved $name earlier
}
set skew_mean $port_mean
skew_pass 1 [expr {$skew_step + $skew_guard}]
# A delay buffer whose registers all moved drives a net of one pin, which
# the global router leaves without guides (DRT-0222 in the detailed route,
# L18): it is taken out
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  puts "Delay buffer [$inst getName] drives nothing; taken out"
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# changed nets take placement estimates (the global routes in the database
# are partial after the detailed route: RSZ-0074 on a global-route
# estimate); every other net keeps the extraction
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out_dir/before.spef
}
figures "After the port register moves, extraction read again over the placement estimates"
repair_design -slew_margin 10
figures "After design repair"
# No setup repair here. On the swap ECO's database of signoff-11 it took
# the worst slack from -21.20 to -20.82 ps and the total from -0.329 to
# -0.458 ns, since each net that it touches trades its extraction for a
# placement estimate; after the long-net split below it lost 6.9 ps of
# the split's gain.
# Long nets on the paths that still fail: the worst path of signoff-11
# crosses the die from the input wr_commit_pos[6] on the east edge to the
# fetch unit on the west, and one 160 um net of it, unbuffered, takes about
# 110 ps at SS, which the routing stage's repair left. Each net on a
# failing path whose load lies more than split_length from its driver gets a
# buffer halfway, for that load and the loads within 20 um of it. The
# legalization below finds its site.
set split_length 100.0
proc split_long_nets {} {
  set units [expr {double([[$::block getTech] getDbUnitsPerMicron])}]
  set done [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      lassign [$iterm getAvgXY] found lx ly
      if {(abs($lx - $dx) + abs($ly - $dy)) / $units <= $::split_length} {
        continue
      }
      dict set done [$net getName] 1
      set pins {}
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        lassign [$other getAvgXY] found ox oy
        if {(abs($ox - $lx) + abs($oy - $ly)) / $units <= 20.0} {
          lappend pins [get_pins [pin_name $other]]
        }
      }
      set cx [expr {($dx + $lx) / 2.0 / $units}]
      set cy [expr {($dy + $ly) / 2.0 / $units}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0] -net [get_nets [$net getName]] \
        -load_pins $pins -location [list $cx $cy] -buffer_name eco_long_$count -net_name eco_long_net_$count
      puts [format "Long net split: %s, %.0f um, %d of %d loads to a buffer at (%.1f, %.1f) um" [$net getName] \
        [expr {(abs($lx - $dx) + abs($ly - $dy)) / $units}] [llength $pins] [llength [$net getITerms]] $cx $cy]
      incr count
    }
  }
  return $count
}
set long_splits [split_long_nets]
figures "After $long_splits long-net splits"
repair_design -slew_margin 10
figures "After the second design repair"
# The design repair judges slew on its own estimate of each net and leaves
# pins that miss on the extraction, such as the scan-enable pins of
# clock-gate copies (a BUFx24 on 19 gates over 80 um). Each net with such a
# pin gets a buffer for the loads farther from its driver than the median,
# at their centre.
report_check_types -max_slew -violators > $out_dir/slew_before_split.rpt
set nets {}
set file [open $out_dir/slew_before_split.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
close $file
set split 0
foreach net_name [lsort -unique $nets] {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry distance iterm x y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set cx [expr {$sx / [llength $far] / double($units)}]
  set cy [expr {$sy / [llength $far] / double($units)}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -net [get_nets $net_name] \
    -load_pins $pins -location [list $cx $cy] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts [format "Slew split: %s, %d of %d loads to a buffer at (%.1f, %.1f) um" $net_name [llength $far] [llength $loads] $cx $cy]
  incr split
}
figures "After the slew splits"
# Hold within clk; paths that start or end at cfg_clk are left out, since
# with two corners loaded its latency behind the gate mixes them (the tree
# stage repairs them with the fast corner alone)
set_false_path -hold -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]
# The margin covers the change of the wires in the detailed route that
# follows (the flow's FF hold on signoff-11's extraction, -7.43 ps, equals
# the sign-off's)
set eco_hold_margin 10
repair_timing -hold -hold_margin $eco_hold_margin
unset_path_exceptions -hold -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk]
figures "After hold repair"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/repaired_paths.rpt

# Only new and changed cells move in legalization
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "Cells kept in place: $locked"
detailed_placement -max_displacement {1500 300}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
figures "After legalization"

# Nets to route again: every net on a pin of a new cell, and the nets that
# a changed cell had or has. A threshold swap keeps the layout and so the
# wires; any other change of master, place or pin nets does not.
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}
set reroute [dict create]
set new_cells 0
set changed_cells 0
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name]} {
    incr new_cells
    foreach {pin net} [lindex $now 3] {
      if {$net ne ""} { dict set reroute $net 1 }
    }
    continue
  }
  set was [dict get $before $name]
  if {$was eq $now} {
    continue
  }
  if {[base_master [lindex $was 0]] eq [base_master [lindex $now 0]]
      && [lrange $was 1 3] eq [lrange $now 1 3]} {
    incr vt_swaps
    continue
  }
  incr changed_cells
  foreach {pin net} [concat [lindex $was 3] [lindex $now 3]] {
    if {$net ne ""} { dict set reroute $net 1 }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net} [lindex $state 3] {
      if {$net ne ""} { dict set reroute $net 1 }
    }
  }
}
puts "New cells $new_cells, changed $changed_cells, threshold swaps $vt_swaps, removed $removed"

# the nets of the router's last markers route again too
set marker_nets 0
set file [open $build_dir/route/drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS}} {
        dict set reroute $net 1
        incr marker_nets
      }
    }
  }
}
close $file
puts "Nets named by the route's markers: $marker_nets"

set destroyed 0
dict for {net_name flag} $reroute {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Detailed wires taken off: $destroyed nets"

write_db $out_dir/unrouted.odb
set ::env(ECO_STEP) guides
exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
exit
