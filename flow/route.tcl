# Routing: global route with timing repair and antenna repair on its
# parasitics (ROUTE_STEP global), then detailed route (ROUTE_STEP detail)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] skew.tcl]
set_thread_count $threads

set out_dir $build_dir/route
file mkdir $out_dir
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step eq "global"} {
  read_db $build_dir/cts/$design.odb
} elseif {$step eq "global1"} {
  read_db $out_dir/repaired1.odb
} elseif {$step eq "global2"} {
  read_db $out_dir/repaired2.odb
} else {
  read_db $out_dir/global.odb
}
read_libraries
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $place_dont_use]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The global routes read wire capacitance about 10% below the extraction of
# the routed database, 20 to 30% on the worst path's nets, and setup 48 ps
# too well (calib-1). The routing stage therefore repairs on the platform's
# layer figures for M2 to M7 scaled by 1.1, which left its database 25 ps
# and 17 ns better on that scale and 10 ps better on the nominal one
# (route-14). The detailed route and the ECO work on the extraction.
set rc_scale 1.1
set rc_file [open $platform/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance [expr {$r * $rc_scale}] -capacitance [expr {$c * $rc_scale}]
    incr scaled
  }
}
close $rc_file
if {$scaled != 6} {
  error "expected the figures of M2 to M7 in setRC.tcl, found $scaled"
}
puts "Layer resistance and capacitance of M2 to M7 scaled by $rc_scale"

# The routing stage runs in two sessions: ROUTE_STEP global up to the second
# design repair, which it writes to repaired2.odb, and global2 from there
if {$step eq "global"} {
  # The keep-out must stay free of wires below M5: each of M1 to M4 needs an
  # obstruction over the whole placement blockage
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      error "no $layer obstruction covers the keep-out"
    }
  }
  puts "Keep-out obstructed on M1 to M4"
}

if {$step in {global global1 global2}} {
  # global route
  set_global_routing_layer_adjustment M2-M7 $route_adjustment
  # ROUTE_CONGESTION=allow lets a first pass go on with overflow
  set congestion {}
  if {[info exists ::env(ROUTE_CONGESTION)] && $::env(ROUTE_CONGESTION) eq "allow"} {
    set congestion -allow_congestion
  }
  # Layers are assigned by resistance, and the worst tenth of the nets by
  # slack get first claim on resources. Without both, setup read -331 ps on
  # the global routes against -14 ps on placement estimates after the tree
  # (cts-7), and -72 ps with them, the slow corner alone.
  proc route_all {report} {
    global_route -congestion_report_file $report -congestion_iterations 100 \
      -critical_nets_percentage 10 -resistance_aware -verbose {*}$::congestion
  }
}

if {$step in {global global1}} {
  route_all $out_dir/[expr {$step eq "global" ? "congestion.rpt" : "congestion_global1.rpt"}]
  estimate_parasitics -global_routing
  puts "After global route"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # repair on the global routes, and the moved cells routed again
  # Thousands of endpoints fail on the global routes, so repair works on
  # all of them rather than the worst alone.
  # The first design repair of the release run of 5b5efc9 stopped on
  # GRT-0183 in its reroutes, which then followed -resistance_aware from the
  # full route (L19). Its reroutes now go without it, and should the error
  # come all the same, the repair stands where it stopped and the stage
  # goes on in a new session (global1) that routes every net again.
  if {$step eq "global"} {
    grt::set_resistance_aware 0
    if {[catch {repair_design} message]} {
      puts "First design repair stopped: $message"
      write_db $out_dir/repaired1.odb
      set ::env(ROUTE_STEP) global1
      exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
      exit
    }
  }
  repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations

  # Hold is not repaired here. The tree stage repairs it with each corner
  # alone and the ECO on extracted parasitics, while on the global routes a
  # two-corner hold repair did not finish an iteration in 50 minutes.
  # Upsized and cloned cells around the fetch unit's slot registers found no
  # site within the default reach (38 cells)
  # After legalization every net is routed again. The incremental route of
  # the moved and new nets assigns their layers without regard to
  # resistance: after it setup read -198.9 ps where a full route of the same
  # placement read -22.5 ps (route-10), and with -resistance_aware the
  # incremental route stopped on GRT-0183. A full route takes 16 minutes.
  write_db $out_dir/repaired.odb
  detailed_placement -max_displacement {1500 300}
  check_placement -verbose
  route_all $out_dir/congestion_repair.rpt

  # With every net routed again, legalization costs little (route-11: -22.2
  # ps after it, against -17.3 ps before). A second round of repair and a
  # further full route, which route-4 to route-10 needed after the
  # incremental route, took route-11 to -23.0 ps and TNS from -1.58 to
  # -1.08 ns in 43 minutes, and is left out; slew and setup are repaired on
  # extracted parasitics in the ECO.
  estimate_parasitics -global_routing
  puts "After legalization"
  report_worst_slack -max
  report_tns

  # The full route gives nets other routes than those that the repair saw:
  # on route-14's database 205 pins (35 nets) broke the slew limit after
  # it, where 29 had after the repair (the setup repair takes out buffers
  # that the design repair put in). A second design repair on the new
  # routes, legalization and a further full route left 39 pins; with a 10%
  # slew margin 12 pins, for 2.5 ps of setup (route-16). The margin also
  # covers part of what the extraction adds (calib-1).
  puts "Slew misses after the full route: [sta::max_slew_violation_count]"
  # The reroute of the repaired nets inside this repair stopped on GRT-0183
  # (heap underflow in the router's 3D maze search) on the tree of cts-18,
  # twice, and the full route after it then failed on the router's broken
  # state (an index out of range in its tree edges, in the release run of
  # 6041da1). The incremental routes without -resistance_aware did not stop
  # (route-11, route-18), so the repair's reroutes go without it; every net
  # is routed again with it below. Should the error come all the same, the
  # repair stands where it stopped, and the stage goes on in a new session
  # from the database written here, with a fresh router.
  grt::set_resistance_aware 0
  set repaired [expr {![catch {repair_design -slew_margin 10} message]}]
  if {!$repaired} {
    puts "Second design repair stopped: $message"
  }

  # Useful skew on the global routes, one pass of the tree stage's step
  # (flow/skew.tcl). There the clock arrivals come from the tree on
  # placement estimates; here the worst path of route-20 carried 78 ps of
  # skew (launched at 424.8 ps, captured at 346.8 ps). Hold is not repaired
  # again before the ECO, so a register moves only where the side that the
  # move brings closer keeps skew_step and skew_guard of hold slack. The
  # new delay buffers are legalized and every net routed again in the next
  # session. The step follows the design repair, since that repair stopped
  # on EST-0104 (inconsistent parasitics state) after the moves (route-21).
  set skew_step 25.0
  set skew_guard 5.0
  set skew_port_window 30.0
  set skew_ports [port_registers $block]
  set skew_moved {}
  if {$repaired} {
    set skew_mean [skew_mean_arrival]
    skew_pass 1 [expr {$skew_step + $skew_guard}]
  } else {
    puts "Useful skew on the global routes left out: the design repair stopped"
  }

  write_db $out_dir/repaired2.odb
  set ::env(ROUTE_STEP) global2
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
  exit
}

if {$step eq "global2"} {
  detailed_placement -max_displacement {1500 300}
  check_placement -verbose
  route_all $out_dir/congestion_repair2.rpt
  estimate_parasitics -global_routing
  puts "After the second design repair"
  puts "Slew misses: [sta::max_slew_violation_count]"
  report_worst_slack -max
  report_tns

  # That route again leaves some nets on lower layers than the one before
  # (a scan input's 197 um net: 396 ps), and each full route moves the
  # misses. The last round routes only the new buffers and the cells that
  # legalization moves: 33 slew pins to none, setup unchanged, 3 minutes on
  # route-17's database (route-18). Without -resistance_aware, which
  # stopped an incremental route on GRT-0183 (route-11); the full route
  # above leaves it set.
  grt::set_resistance_aware 0
  global_route -start_incremental
  repair_design -slew_margin 10
  detailed_placement -max_displacement {1500 300}
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair3.rpt
  estimate_parasitics -global_routing
  puts "After the incremental design repair"
  puts "Slew misses: [sta::max_slew_violation_count]"
  report_worst_slack -max
  report_tns

  # ASAP7 has no antenna rules in its LEF, so this normally finds nothing
  repair_antennas
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  puts "After repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/global_paths.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 > $out_dir/global_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/global_electrical.rpt
  report_design_area
  write_db $out_dir/global.odb
  exit
}

# detailed route; ROUTE_ITERATIONS caps the router's repair passes (40 by
# default). The routes of signoff-3 and signoff-5 ended with no marker after
# 17 and 9 passes; signoff-7's came down to one marker by its 30th pass,
# then held it, and its 53rd pass stalled on that tile for over 20 minutes,
# so the run never reached its ECO and sign-off (L17). With the cap a route
# that keeps markers ends after 40 passes and the run goes on; the sign-off's
# routing check still fails on any marker that is left.
# The router keeps about 31 MB for every finished worker until its batch (a
# quarter of the 3,456 workers of a pass) is written back, so fewer threads
# do not lower its peak of about 44 GB. The route rule caps the address space
# at ROUTE_MEMORY_GB (46 by default) so that a larger run fails alone with
# "out of memory".
# A clock delay buffer whose registers the useful-skew passes all moved to
# another buffer drives a net of one pin. The global router leaves such a
# net without guides, and the detailed router then stops on it (DRT-0222 on
# clock_delay_314 and clock_delay_264_second_third in the release run of
# 8bc05de, L18). Those buffers and their nets are taken out first.
set idle 0
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  puts "Clock delay buffer [$inst getName] drives nothing; taken out"
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr idle
}
puts "Clock delay buffers taken out: $idle"

set end_iteration 40
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set end_iteration $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $out_dir/drc.rpt \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration
check_antennas -report_file $out_dir/antennas.rpt
report_design_area
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
