# Clock tree, port budgets from the built tree, then setup and hold repair
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] skew.tcl]
set_thread_count $threads

set out_dir $build_dir/cts
file mkdir $out_dir

# The stage runs in four sessions. Hold is repaired again with the fast
# corner alone, because with both corners loaded the generated cfg_clk takes
# the slow corner's latency up to its gate into fast-corner checks. A third
# session repairs hold in mode shift at TT and FF: there every input counts
# from clk's mean arrival, the register block's too, and shift mode has no
# generated clock to mix the corners (signoff-4: -2.3 ps at TT in shift on
# s_axil_rready, which the flow's mode does not see). The last session times
# the slow corner alone.
# Hold margin of every hold repair in this stage, in ps. At 5 ps the
# release run of 7a345e7 ended 7.4 ps short at FF after routing (signoff-3);
# at 15 ps the repair stopped on setup after as many buffers, and setup
# after the stage fell from -18.2 to -86.4 ps (cts-16). The ECO slows cells
# of the paths that still fail (eco-4).
set hold_margin 5
# Scan inputs behind a register whose setup slack at SS after the tree is
# below scan_launch_slack take scan_hold_margin instead (both in ps)
set scan_launch_slack 75
set scan_hold_margin 25
set step tree
if {[info exists ::env(CTS_STEP)]} {
  set step $::env(CTS_STEP)
}
if {$step eq "hold"} {
  set corners {FF}
} elseif {$step eq "shift"} {
  set corners {TT FF}
} elseif {$step eq "check"} {
  set corners {SS}
}

proc run_step {name} {
  set ::env(CTS_STEP) $name
  exec [info nameofexecutable] -no_init -no_splash -threads $::threads -exit [info script] >@ stdout 2>@ stderr
}

# The scan inputs whose chain predecessor, through any buffers, is a
# register with less than the given setup slack at its output
proc scan_inputs_after_critical {block limit} {
  set pins {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$scan_input getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} {
        set driver NULL
        break
      }
      set driver [driver_of [$input getNet]]
    }
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
      continue
    }
    set slack [get_property [get_pins [pin_name $driver]] slack_max]
    if {$slack < $limit} {
      lappend pins [get_pins [pin_name $scan_input]]
    }
  }
  return $pins
}

proc reports {} {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if {$step eq "hold"} {
  read_db $out_dir/setup.odb
} elseif {$step eq "shift"} {
  read_db $out_dir/hold.odb
} elseif {$step eq "check"} {
  read_db $out_dir/shift.odb
} else {
  read_db $build_dir/place/$design.odb
}
read_libraries
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$step ne "tree"} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
}
read_constraints [expr {$step eq "shift" ? "shift" : "flow"}]
set_dont_use [concat $dont_use $place_dont_use]
set block [ord::get_db_block]

if {$step eq "tree"} {
  # The tree builder puts macros on a tree of their own, which clocked them
  # well before the flops. Their clock pins are taken off before the tree and
  # joined to the register tree after it.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Took [llength $macro_clocks] macro clock pins off the clock nets"

  # Clock gates are copied until each drives at most 16 registers whose box
  # measures at most 30 um in width plus height, and each copy is placed
  # among its registers and drives them without a tree. The tree builder otherwise grows a tree below every gate
  # and balances it with chains of delay buffers, which left the registers
  # spread over 280 ps and the gates 190 ps ahead of them.
  proc split_group {points} {
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 1]
      lappend ys [lindex $point 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] < 2 || ([llength $points] <= $::gate_registers && $width + $height <= $::gate_span)} {
      return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1]] [split_group [lrange $sorted $half end]]]
  }

  proc copy_gates {clock_net} {
    set copies 0
    set gates 0
    set candidates {}
    foreach iterm [$clock_net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend candidates [$iterm getInst]
      }
    }
    foreach gate $candidates {
      # A gate that drives other gates stays single. That is the gate of
      # cfg_clk, on whose output the clock is defined.
      set output [[$gate findITerm GCLK] getNet]
      set points {}
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          set points {}
          break
        }
        lassign [$load getAvgXY] found x y
        lappend points [list $load $x $y]
      }
      if {![llength $points]} {
        continue
      }
      incr gates
      set index 0
      foreach group [split_group $points] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
          incr sum_x [lindex $point 1]
          incr sum_y [lindex $point 2]
        }
        set master ICGx5_ASAP7_75t_L
        if {[llength $group] <= 8} {
          set master ICGx3_ASAP7_75t_L
        }
        set master [[ord::get_db] findMaster $master]
        if {$index == 0} {
          $gate swapMaster $master
          set copy $gate
        } else {
          set name "[$gate getName]_copy_$index"
          set copy [odb::dbInst_create $::block $master $name]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $::block ${name}_clock]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach point $group {
            set load [lindex $point 0]
            $load disconnect
            $load connect $net
          }
          incr copies
        }
        $copy setLocation [expr {$sum_x / [llength $group] - 500}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr index
      }
    }
    puts "Clock gates on [$clock_net getName]: $gates, $copies copies added"
  }

  set gate_registers 16
  set gate_span [ord::microns_to_dbu 30]
  set register_clock [[[$block findInst u_cfg_gate.u_icg] findITerm GCLK] getNet]
  copy_gates [$block findNet clk]
  copy_gates $register_clock
  global_connect
  detailed_placement

  # The tree covers the two clock roots only, so the gates' own nets get no
  # tree. Without -no_insertion_delay the tree builder puts the gates on a
  # tree of their own and balances it with long chains of delay buffers.
  # The tree builder finds no layout for its dummy loads (CTS-0118) with the
  # slow and fast Liberty both loaded, so it builds the tree without them.
  # Its branch points over the cache macros are legalized afterwards rather
  # than moved out by the builder, which set them all on the block's west
  # edge and left the gates of the north band 65 ps after the mean (cts-9).
  set clock_buffer BUFx12_ASAP7_75t_L
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -clk_nets [list clk [$register_clock getName]] -no_insertion_delay \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware
  detailed_placement

  # Nets below a net, through the tree's buffers, that clock flops
  proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        } elseif {[$iterm isClocked] && ![string match {ICG*} $master] && ![[$inst getMaster] isBlock]} {
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        lappend leaves $net
      }
    }
    return $leaves
  }

  # Each macro clock pin gets a buffer of its own beside it, a twin of the
  # nearest leaf buffer on that buffer's input, so that the macro sees the
  # latency of the registers around it
  set macro_buffers 0
  foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      lassign [[driver_of $leaf] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the tree of $net_name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[driver_of $best] getInst]
    set name clkbuf_macro_[incr macro_buffers]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set macro_box [[$iterm getInst] getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
      set x [expr {$x - 2000}]
    } else {
      set x [expr {$x + 500}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "  %s/%s on %s, a twin of %s %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  }

  # A leaf of the tree clocks clock gates and registers side by side, and
  # the registers behind a gate come one gate delay later. The registers and
  # macros on each leaf therefore get a buffer of their own, which matches
  # that delay.
  set leaf_drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend leaf_drivers $inst
    }
  }
  set delay_buffers 0
  foreach driver $leaf_drivers {
    set net [[$driver findITerm Y] getNet]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$iterm isClocked] && ![string match ICG* [$master getName]])} {
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $loads]} {
      continue
    }
    set name clock_delay_[incr delay_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
  }
  puts "Added $delay_buffers leaf delay buffers"
  detailed_placement
  global_connect
  estimate_parasitics -placement

  # The registers of cfg_clk sit behind its gate and a tree of their own, so
  # they came about 90 ps after those of clk. The gate takes its clock from
  # the net higher in the tree of clk that lines them up best. Arrivals are
  # read at their latest, since with both corners loaded the early arrivals
  # of cfg_clk mix the corners.
  proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
  }

  set register_pins {}
  set pending [list $register_clock]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$iterm isClocked] && ![$master isBlock]} {
        lappend register_pins $iterm
      }
    }
  }
  set clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm isInputSignal] && [lsearch -exact $register_pins $iterm] < 0} {
        lappend clock_pins $iterm
      }
    }
  }
  set late [expr {[mean_arrival $register_pins] - [mean_arrival $clock_pins]}]
  set gate_clock [[$block findInst u_cfg_gate.u_icg] findITerm CLK]
  set arrival [get_property [get_pins u_cfg_gate.u_icg/CLK] arrival_max_rise]
  set best [$gate_clock getNet]
  set best_error [expr {abs($late)}]
  set net $best
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set above [driver_of $net]
    if {$above eq "NULL"} {
      break
    }
    set earlier [expr {$arrival - [get_property [get_pins [pin_name $above]] arrival_max_rise]}]
    if {abs($late - $earlier) < $best_error} {
      set best $net
      set best_error [expr {abs($late - $earlier)}]
    }
  }
  puts [format "Registers of cfg_clk %.1f ps after those of clk, its gate now on %s" $late [$best getName]]
  if {$best ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $best
  }

  # Registers that still come late behind a leaf delay buffer take their
  # clock from the leaf itself
  set late_limit 20.0
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] eq "clk" && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm A] getNet]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {$arrival - $mean > $late_limit} {
        $iterm disconnect
        $iterm connect $leaf
        incr bypassed
      }
    }
  }
  puts [format "Registers taken off late leaf delay buffers: %d (mean %.1f ps)" $bypassed $mean]

  # Registers that come more than 20 ps before the mean behind a leaf delay
  # buffer get a second one, a copy of the first placed among them. The
  # fetch unit's state_q bits were 29.6 ps early at SS after the tree and
  # 46.1 ps early on routes (route-9), at the edge of the port window, and
  # they capture the paths from commit_q, which comes late.
  set early_limit 20.0
  set delayed_again 0
  set second_buffers 0
  foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]] || [string match *_second [$inst getName]]} {
      continue
    }
    set early {}
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {$mean - $arrival > $early_limit} {
        lappend early $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $early]} {
      continue
    }
    set name "[$inst getName]_second"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $early {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $early]}] [expr {$sum_y / [llength $early]}]
    $buffer setPlacementStatus PLACED
    incr second_buffers
    incr delayed_again [llength $early]
  }
  puts [format "Registers more than %.0f ps early behind a second leaf delay buffer: %d on %d buffers" \
    $early_limit $delayed_again $second_buffers]
  if {$second_buffers} {
    detailed_placement
    global_connect
  }
  estimate_parasitics -placement

  # Port budgets count from the mean arrival at the registers once the tree
  # exists, so the constraints are read again
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  write_db $out_dir/tree.odb
  if {[info exists ::env(CTS_STOP)]} {
    exit
  }

  puts "After the tree"
  reports

  # The tree stays as built. Setup repair swaps cells in the fan-in of its
  # worst endpoints to SLVT, and that fan-in runs through the launching
  # registers into the tree: in the release run of 7a345e7 it turned seven
  # tree buffers from the root to one leaf into SLVT here, which clocked the
  # registers below them up to 34 ps earlier and set the port registers at
  # -37.2 to +39.3 ps of the mean at SS instead of the tree's -23.1 to
  # +34.9 ps. Every buffer that drives a clock net is kept from repair, in
  # this stage and the later ones (the mark is kept in the database). The
  # clock gates are not: their enable and scan-enable nets need buffers,
  # and repair stops (RSZ-3006) on a net whose load it may not touch.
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

  # setup repair
  repair_design
  repair_timing -setup -repair_tns 0 -max_iterations $repair_iterations

  # Useful skew at the leaf delay buffers. After the first setup repair the
  # worst paths still start at registers whose clock comes late: in the
  # routing stage of cts-17 the launching registers of the failing paths
  # were clocked 0 to 20 ps after the capturing ones on most of them
  # (u_rob.head_valid_q 24 ps after the mean, behind a second leaf delay
  # buffer). A register whose outputs fail setup while its data input has
  # room is moved one leaf delay buffer up its clock path (from a third
  # delay buffer to the second, from a second to the first, from the first
  # to the leaf), and one whose data input fails while its outputs have room
  # one buffer down (from the leaf to its delay buffer, from the first delay
  # buffer to a second, from a second to a third). The third level serves
  # registers of early branches: the fetch unit's state_q bits behind a
  # second delay buffer still came 53 ps before the mean, and rst_n reached
  # them 23.6 ps late after the tree (the release run of 6041da1). The
  # move must leave the worse of the two sides better than before, with
  # skew_guard to spare. A port register moves only where it stays within
  # skew_port_window of the mean at SS, under two thirds of the port window, since
  # that window counts from the mean and the routes move the arrivals
  # again. Registers behind clock gates keep their clock, and so do those
  # of cfg_clk. Hold is repaired after the moves.
  set skew_step 25.0
  set skew_guard 5.0
  set skew_port_window 30.0
  set skew_ports [port_registers $block]
  set skew_moved {}
  foreach pass {1 2} {
    set skew_mean [skew_mean_arrival]
    if {![skew_pass $pass]} {
      break
    }
    detailed_placement
    global_connect
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
  }

  # Hold repair may use the delay cells, which the flow's list of cells
  # otherwise bars. Hold paths that start or end at cfg_clk are left to the
  # next session, which loads the fast corner alone.
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  set_false_path -hold -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk]
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -hold -to [get_clocks cfg_clk]
  unset_path_exceptions -hold -from [get_clocks cfg_clk]

  # Hold buffers on the fill bus crowd the fetch unit's slot registers, and
  # the default reach of legalization falls short there
  detailed_placement -max_displacement {1500 300}

  # Legalization moved cells up to 67 um there and cost 40 ps of setup, so
  # a second round of repair follows on the legal placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 0 -max_iterations $repair_iterations
  set_false_path -hold -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk]
  repair_timing -hold -hold_margin $hold_margin

  # A scan input whose chain predecessor launches a near-critical setup path
  # takes a larger hold margin. The ECO fixes hold by giving a cell of the
  # path its slower twin where setup leaves room, but such a path has no
  # cell besides that register; and the ECO gives those registers their
  # faster twins when setup fails on the routes. Those scan inputs missed
  # hold by up to 14.3 ps at FF after routing (signoff-6). Their setup has
  # the whole cycle, so the delay cells cost no setup; every other
  # endpoint is left out of this repair.
  set scan_pins [scan_inputs_after_critical $block $scan_launch_slack]
  set scan_names [dict create]
  foreach pin $scan_pins {
    dict set scan_names [get_full_name $pin] 1
  }
  set other_pins {}
  foreach pin [all_registers -data_pins] {
    if {![dict exists $scan_names [get_full_name $pin]]} {
      lappend other_pins $pin
    }
  }
  puts "Scan inputs after registers with less than $scan_launch_slack ps of setup slack: [llength $scan_pins], hold margin $scan_hold_margin ps"
  if {[llength $scan_pins]} {
    set_false_path -hold -to $other_pins
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $scan_hold_margin
    unset_path_exceptions -hold -to $other_pins
    unset_path_exceptions -hold -to [all_outputs]
  }
  unset_path_exceptions -hold -to [get_clocks cfg_clk]
  unset_path_exceptions -hold -from [get_clocks cfg_clk]
  detailed_placement -max_displacement {1500 300}
  optimize_mirroring
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  puts "After setup and hold repair"
  reports
  write_db $out_dir/setup.odb

  run_step hold
  run_step shift
  run_step check
  exit
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$step eq "hold"} {
  puts "Fast corner alone, before hold repair"
  reports
  # Paths within clk were repaired in the first session, where setup at SS
  # is in view, so only those that start or end at cfg_clk are left here
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
  detailed_placement -max_displacement {1500 300}
  optimize_mirroring
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  puts "Fast corner alone, after hold repair"
  reports
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/hold.rpt
  write_db $out_dir/hold.odb
  exit
}

if {$step eq "shift"} {
  # Mode shift has a 10 ns cycle, so only hold is repaired; the inputs'
  # delay cells that it adds sit on paths with a whole functional cycle of
  # budget or more
  puts "Mode shift at TT and FF, before hold repair"
  report_worst_slack -min
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement {1500 300}
  optimize_mirroring
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  puts "Mode shift at TT and FF, after hold repair"
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 > $out_dir/shift_hold.rpt
  write_db $out_dir/shift.odb
  exit
}

# reports at the slow corner
puts "Slow corner alone"
reports
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area
write_db $out_dir/$design.odb
