# Useful skew at the leaf delay buffers, for the tree stage and the routing
# stage. A register whose outputs fail setup while its data input has room
# moves one leaf delay buffer up its clock path (from a third delay buffer
# to the second, from a second to the first, from the first to the leaf),
# and one whose data input fails while its outputs have room one buffer
# down (from the leaf to its delay buffer, from the first delay buffer to a
# second, from a second to a third); new second and third buffers are
# copies of the one above, placed among the registers that they take. The
# callers set skew_step, skew_guard, skew_port_window, skew_ports (a dict of
# port register names), skew_moved (a dict of the registers moved so far),
# skew_mean and block. Reads ports.tcl's helpers.

proc pin_slack {pin {property slack_max}} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Mean clock arrival (latest, rising) at the registers of clk, macros left out
proc skew_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] eq "clk" && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# One pass of moves. With hold_guard given (ps), a register moves later only
# where its data input keeps that much hold slack, and earlier only where
# its outputs do; without it hold is left to a repair after the moves.
proc skew_pass {pass {hold_guard ""}} {
  # decisions are taken on one timing state, then applied
  set moves {}
  set check_hold [expr {$hold_guard ne ""}]
  if {!$check_hold} {
    set hold_guard -1e9
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {[dict exists $::skew_moved $name]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$clock getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[string match clock_delay_*_third $driver_name]} {
      set kind third
    } elseif {[string match clock_delay_*_second $driver_name]} {
      set kind second
    } elseif {[string match clock_delay_* $driver_name]} {
      set kind delay
    } elseif {[string match clkbuf_* $driver_name]} {
      set kind leaf
    } else {
      continue
    }
    set data [get_pins -quiet $name/D]
    if {![llength $data] || [get_name [get_property [get_pins $name/CLK] clocks]] ne "clk"} {
      continue
    }
    set slack_in [pin_slack $data]
    set slack_out 1e9
    set hold_in 1e9
    set hold_out 1e9
    if {$check_hold} {
      set hold_in [pin_slack $data slack_min]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [pin_name $iterm]]
        set slack_out [expr {min($slack_out, [pin_slack $pin])}]
        if {$check_hold} {
          set hold_out [expr {min($hold_out, [pin_slack $pin slack_min])}]
        }
      }
    }
    # a port register may move only within skew_port_window of the mean
    set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $::skew_mean}]
    set port [dict exists $::skew_ports $name]
    if {$slack_out < 0 && $slack_in - $::skew_step - $::skew_guard > $slack_out && $kind ne "leaf" && $hold_out >= $hold_guard
        && (!$port || abs($offset - $::skew_step) <= $::skew_port_window)} {
      lappend moves [list $inst $clock $driver_inst $kind earlier]
    } elseif {$slack_in < 0 && $slack_out - $::skew_step - $::skew_guard > $slack_in && $kind ne "third" && $hold_in >= $hold_guard
        && (!$port || abs($offset + $::skew_step) <= $::skew_port_window)} {
      lappend moves [list $inst $clock $driver_inst $kind later]
    }
  }
  set earlier 0
  set later 0
  set added 0
  foreach move $moves {
    lassign $move inst clock driver_inst kind direction
    dict set ::skew_moved [plain_name $inst] $direction
    if {$direction eq "earlier"} {
      set target [[$driver_inst findITerm A] getNet]
      incr earlier
    } else {
      if {$kind eq "leaf"} {
        # the delay buffer of this leaf, if it has one
        set target ""
        foreach iterm [[$clock getNet] getITerms] {
          set other [$iterm getInst]
          if {[$iterm isInputSignal] && [string match clock_delay_* [$other getName]]
              && ![string match *_second [$other getName]]} {
            set target [[$other findITerm Y] getNet]
            break
          }
        }
        if {$target eq ""} {
          dict unset ::skew_moved [plain_name $inst]
          continue
        }
      } else {
        set second_name "[$driver_inst getName]_[expr {$kind eq "delay" ? "second" : "third"}]"
        set second [$::block findInst $second_name]
        if {$second eq "NULL"} {
          set second [odb::dbInst_create $::block [$driver_inst getMaster] $second_name]
          set net [odb::dbNet_create $::block ${second_name}_net]
          $net setSigType CLOCK
          [$second findITerm A] connect [[$driver_inst findITerm Y] getNet]
          [$second findITerm Y] connect $net
          lassign [$clock getAvgXY] found x y
          $second setLocation $x $y
          $second setPlacementStatus PLACED
          $second setDoNotTouch 1
          incr added
        }
        set target [[$second findITerm Y] getNet]
      }
      incr later
    }
    $clock disconnect
    $clock connect $target
  }
  puts [format "Useful skew, pass %d: %d registers one delay buffer earlier, %d later, %d second delay buffers added" \
    $pass $earlier $later $added]
  return [expr {$earlier + $later}]
}
