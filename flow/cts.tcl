# Clock tree: one tree for clk with the macros on the register leaves, then
# port budgets from the built tree and setup and hold repair at SS and FF
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $build_dir/cts
file mkdir $out_dir
# CTS_FROM=tree starts from the tree of an earlier run, before repair
set from_tree [expr {[info exists ::env(CTS_FROM)] && $::env(CTS_FROM) eq "tree"}]
if {$from_tree} {
  read_db $out_dir/tree.odb
  set ::clock_tree_built 1
} else {
  read_db $build_dir/place/$design.odb
}
read_libraries
read_constraints flow
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $place_dont_use]

set block [ord::get_db_block]
if {$from_tree} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

if {!$from_tree} {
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

  # The tree builder finds no layout for its dummy loads (CTS-0118) with the
  # slow and fast Liberty both loaded, so it builds the tree without them
  set clock_buffer BUFx12_ASAP7_75t_L
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Nets below a net, through the tree's buffers, that clock flops. The net
  # had only clock pins before the tree, so every buffer on it is the tree's.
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
  global_connect

  # Port budgets count from the mean arrival at the registers once the tree
  # exists, so the constraints are read again
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # The tree builder balances the branches below clock gates with chains of
  # delay buffers, and overshoots: the registers behind the ungated branch
  # came about 150 ps after the gated ones, and those of cfg_clk 340 ps. The
  # chain whose registers arrive latest against the mean of all registers is
  # shortened, in up to four rounds, while a chain is over half a buffer late.
  # Buffers go from the chain's far end, so that the pins that move to another
  # net never belong to a buffer that is removed later: the other order failed
  # with a corrupted Tcl variable.
  proc delay_chains {} {
    set chains {}
    foreach inst [$::block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set driver [driver_of $input]
      if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]
          && [llength [$input getITerms]] == 2} {
        continue
      }
      set chain [list $inst]
      while {1} {
        set output [[[lindex $chain end] findITerm Y] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [[lindex $chain end] findITerm Y]]
        if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
          break
        }
        lappend chain [[lindex $loads 0] getInst]
      }
      lappend chains $chain
    }
    return $chains
  }

  # Clock pins of the flops below a net, through buffers and clock gates,
  # named as the timer names them
  proc flops_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match {BUF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[$iterm isClocked] && ![$master isBlock]} {
          lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    return $pins
  }

  foreach round {1 2 3 4} {
    set latency [dict create]
    set total 0.0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        if {[dict exists $corners SS]} {
          dict set latency [string map {\\ {}} [get_full_name $pin]] [dict get $corners SS]
          set total [expr {$total + [dict get $corners SS]}]
        }
      }
    }
    set mean [expr {$total / [dict size $latency]}]

    set worst ""
    set worst_late 0
    foreach chain [delay_chains] {
      set sum 0.0
      set count 0
      foreach pin [flops_below [[[lindex $chain end] findITerm Y] getNet]] {
        if {[dict exists $latency $pin]} {
          set sum [expr {$sum + [dict get $latency $pin]}]
          incr count
        }
      }
      set first [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
      set last [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
      set step [expr {($last - $first) / [llength $chain] * 1e-12}]
      if {$count == 0} {
        continue
      }
      set late [expr {$sum / $count - $mean}]
      if {$late > $step / 2 && $late > $worst_late} {
        set worst $chain
        set worst_late $late
        set worst_count [expr {min([llength $chain], int($late / $step + 0.5))}]
      }
    }
    if {$worst eq ""} {
      break
    }
    puts [format "Delay chain at %s: %d buffers, registers %.1f ps late, %d taken out" \
      [[lindex $worst 0] getName] [llength $worst] [expr {$worst_late * 1e12}] $worst_count]
    foreach buffer [lreverse [lrange $worst end-[expr {$worst_count - 1}] end]] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
  }
  write_db $out_dir/tree.odb
}

puts "After the tree"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, setup first, then hold at both corners
repair_design
repair_timing -setup -repair_tns 0 -max_iterations $repair_iterations

# With both corners in one session, the generated cfg_clk carries the slow
# corner's latency up to its gate into fast-corner hold checks, which asks
# for about 190 ps of hold buffers that a check of one corner at a time does
# not. Hold repair leaves the paths into cfg_clk registers alone.
set_false_path -hold -to [get_clocks cfg_clk]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to [get_clocks cfg_clk]
write_db $out_dir/repaired.odb

# About 17,000 hold buffers crowd the scan chains through the fetch unit's
# slot registers, and the default reach of legalization fell short there
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
puts "After repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area

write_db $out_dir/$design.odb
