# Netlist helpers, and the port registers of the block: those that a data
# input reaches through logic, and those that reach an output. Clock,
# resets, scan and cfg_clken are left out. Read by the tree stage, the
# routing stage and the clock report.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}


proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return 1
    }
  }
  return 0
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# A dict whose keys are the port registers' names
proc port_registers {block {control_ports {clk rst_n cfg_rst_n cfg_clken scan_en test_mode}}} {
  set port_registers {}
  foreach direction {INPUT OUTPUT} {
    set pending {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne $direction || $name in $control_ports || [string match scan_* $name]} {
        continue
      }
      if {[$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "INPUT"} {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            if {![$iterm isClocked]} {
              dict set port_registers [plain_name $inst] 1
            }
            continue
          }
        } else {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set port_registers [plain_name $inst] 1
            continue
          }
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] eq "CLOCK"} {
            continue
          }
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
            lappend pending $other_net
          }
        }
      }
    }
  }
  return $port_registers
}
