# ECO on the routed database. The cells of the paths that fail setup on the
# extracted parasitics take their SLVT twins, which share the LVT cells'
# layout (the LEF views differ only in the threshold layers), so no wire
# changes and the extraction stays valid. The launching registers of the
# paths that still fail follow, where hold leaves room. Then one cell on
# each path that fails hold within clk takes its slower twin (SLVT to LVT,
# LVT to RVT), where setup leaves room for it. Repair that adds or moves cells is
# not made here: the detailed router routes the whole block again after it,
# and did not fit in memory beside the timer (eco-2).
# ECO_STEP swap extracts, finds the swaps and writes them as a list;
# ECO_STEP apply reads the routed database again, since extraction drops the
# router's patches from the database in memory, and applies them.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Stage folders read and written: route and eco in the flow, eco_cells and
# eco_final in the trial after the ECO with new cells (eco-7)
set source_dir [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set out_dir $build_dir/[expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "eco"}]
file mkdir $out_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "swap"}]
# Passes of swaps, each on the paths that still fail
set eco_passes 6
read_db $build_dir/$source_dir/$design.odb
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

# Swaps of the worst paths' cells to their SLVT twins, which share the LVT
# cells' layout (the LEF views differ only in the threshold layers), so that
# no wire changes and the extraction stays valid
proc swap_failing {clock_drivers} {
  set swapped {}
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [$::block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [dict exists $clock_drivers [$inst getName]]} {
        continue
      }
      # Registers keep their threshold, as do the hold delay cells
      set master [$inst getMaster]
      if {[$master isSequential] || [string match HB* [$master getName]]
          || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $twin]} {
        replace_cell $cell [lindex $twin 0]
        lappend swapped [list [$inst getName] ${base}_ASAP7_75t_SL]
      }
    }
  }
  return $swapped
}

# The slower twin of a cell (SLVT to LVT, LVT to RVT), or nothing
proc slower_twin {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Worst setup slack through a cell's outputs, in the libraries' unit (ps)
proc output_setup_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold: on the worst path of each failing hold endpoint, the cell whose
# outputs have the most setup slack (at least hold_setup_margin) takes its
# slower twin, which shares its layout as above. The launching register
# counts; the capturing register, the macros and the clock tree do not.
set hold_setup_margin 25
proc swap_hold {clock_drivers barred} {
  # The paths are read to names first: a timing query after a swap would
  # leave the path objects stale
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend paths $names
  }
  set choices {}
  foreach names $paths {
    set best ""
    set best_slack $::hold_setup_margin
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [dict exists $clock_drivers $name] || [dict exists $barred $name]} {
        continue
      }
      set twin [slower_twin [[$inst getMaster] getName]]
      if {$twin eq "" || ![llength [get_lib_cells -quiet */$twin]]} {
        continue
      }
      set slack [output_setup_slack [get_cells $name]]
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $name [[$inst getMaster] getName] $twin]
      }
    }
    if {$best ne ""} {
      if {![dict size $choices]} {
        puts "First hold swap: [lindex $best 0], setup slack $best_slack"
      }
      dict set choices [lindex $best 0] $best
    }
  }
  set swapped {}
  dict for {name choice} $choices {
    lassign $choice name from to
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    lappend swapped $choice
  }
  return $swapped
}

# Worst hold slack at a cell's outputs, in ps
proc output_hold_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup: the launching register of each path that still fails takes its
# SLVT twin, where hold at its outputs keeps register_hold_margin. From the
# Liberty tables, SDFHx1 from LVT to SLVT saves 13 to 14 ps of clock to
# output at SS and costs 5 ps at FF; its clock pin grows by 0.014 fF (3%).
set register_hold_margin 10
proc swap_launch {clock_drivers barred} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    # input ports start some paths and have no cell
    set pin [get_pins -quiet [get_property [get_property $path_end startpoint] full_name]]
    if {[llength $pin]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set swapped {}
  foreach name [lsort -unique $names] {
    if {$name eq ""} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [dict exists $clock_drivers $name] || [dict exists $barred $name]
        || ![[$inst getMaster] isSequential]
        || ![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {![llength $twin] || [output_hold_slack [get_cells $name]] < $::register_hold_margin} {
      continue
    }
    replace_cell [get_cells $name] [lindex $twin 0]
    lappend swapped [list $name [[$inst getMaster] getName] ${base}_ASAP7_75t_SL]
  }
  return $swapped
}

if {$step eq "swap"} {
  # Extraction drops the router's patches from the database in memory, so
  # the swaps are written as a list here and applied to the routed
  # database in a session of its own (ECO_STEP apply)
  extract $out_dir/before.spef
  puts "Before the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 > $out_dir/before_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/before_electrical.rpt

  # ECO_REPAIR=off measures and passes the database on unchanged
  set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "off"}]
  set swaps {}
  if {![misses] || !$repair} {
    puts [expr {$repair ? "Nothing to repair" : "Repair left out (ECO_REPAIR off)"}]
  } else {
    # The clock tree and its gates stay as they are (L11)
    set clock_drivers [dict create]
    foreach inst [$block getInsts] {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict set clock_drivers [$inst getName] 1
      }
    }
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
      set swapped [swap_failing $clock_drivers]
      if {![llength $swapped]} {
        break
      }
      set swaps [concat $swaps $swapped]
      # A swap drops the parasitics of the nets on the cell's pins; the
      # wires are the same, so the extraction is read again
      foreach corner $::corners {
        read_spef -corner $corner $out_dir/before.spef
      }
      puts [format "Pass %d: %d cells to SLVT" $pass [llength $swapped]]
      report_worst_slack -max
      report_tns
    }
    # Hold is judged within clk from here on. Paths that start or end at
    # cfg_clk are left out: with two corners loaded, its latency behind the
    # gate mixes them (the tree stage repairs them with the fast corner
    # alone)
    set_false_path -hold -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk]
    # launching registers of the paths that still fail; a swap that leaves
    # hold failing at the register is taken back
    set barred [dict create]
    set swapped [swap_launch $clock_drivers $barred]
    if {[llength $swapped]} {
      foreach corner $::corners {
        read_spef -corner $corner $out_dir/before.spef
      }
      set reverted 0
      foreach swap $swapped {
        lassign $swap name from to
        dict set barred $name 1
        if {[output_hold_slack [get_cells $name]] < 0} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
          incr reverted
        } else {
          lappend swaps [list $name $to]
        }
      }
      if {$reverted} {
        foreach corner $::corners {
          read_spef -corner $corner $out_dir/before.spef
        }
      }
      puts [format "Launching registers: %d to SLVT, %d taken back" [llength $swapped] $reverted]
      report_worst_slack -max
      report_tns
    }
    # hold passes; a swap that leaves setup failing through the cell is
    # taken back, and the cell is not tried again
    puts "Hold within clk"
    report_worst_slack -min
    puts "Endpoints that fail hold: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
      set swapped [swap_hold $clock_drivers $barred]
      if {![llength $swapped]} {
        break
      }
      foreach corner $::corners {
        read_spef -corner $corner $out_dir/before.spef
      }
      set reverted 0
      foreach swap $swapped {
        lassign $swap name from to
        dict set barred $name 1
        if {[output_setup_slack [get_cells $name]] < 0} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
          incr reverted
        } else {
          lappend swaps [list $name $to]
        }
      }
      if {$reverted} {
        foreach corner $::corners {
          read_spef -corner $corner $out_dir/before.spef
        }
      }
      set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      puts [format "Hold pass %d: %d cells to a slower twin, %d taken back, %d endpoints fail hold" \
        $pass [llength $swapped] $reverted $failing]
      report_worst_slack -max
      report_worst_slack -min
      report_tns
    }
    report_checks -path_delay min -group_path_count 5 > $out_dir/after_hold_clk.rpt
    unset_path_exceptions -hold -to [get_clocks cfg_clk]
    unset_path_exceptions -hold -from [get_clocks cfg_clk]
    puts "After the ECO"
    misses
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
  set file [open $out_dir/swaps.txt w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  puts "Cells swapped: [llength $swaps]"
  report_checks -path_delay max -group_path_count 5 > $out_dir/after_paths.rpt
  report_checks -path_delay min -group_path_count 5 > $out_dir/after_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/after_electrical.rpt
  exit
}

# ECO_STEP apply: the routed database, as the router wrote it, with the swaps
set count 0
set file [open $out_dir/swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap names an unknown cell or master: $line"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Applied $count swaps"
write_db $out_dir/$design.odb
report_design_area
