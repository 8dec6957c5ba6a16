# Supply points for the static drop check, printed as the [power] sources of
# signoff/fhc.toml
#
# Bumps stand on a 50 um grid for each rail, VSS offset from VDD by 25 um in
# both directions. The grid is centred on the die with as many columns and
# rows, 25 um apart and alternating between the rails, as fit between its
# edges. Each bump feeds the M9 strap of its net nearest to its centre at
# three points 6 um apart, clipped to the strap's extent.
set db_file [expr {[info exists ::env(SUPPLY_DB)] ? $::env(SUPPLY_DB) : "build/fhc/pdn/fhc.odb"}]
read_db $db_file
set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::units}]
}

# bump grid
set rail_offset 25.0
set point_step 6.0
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(floor($die_width / $rail_offset)) + 1}]
set rows [expr {int(floor($die_height / $rail_offset)) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $rail_offset) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $rail_offset) / 2}]

# M9 straps of each net: centre and extent
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  if {![llength $straps($net)]} {
    error "$net has no strap on M9"
  }
}

# feed points under each bump
foreach net {VDD VSS} {
  set points($net) {}
  set shift [expr {$net eq "VDD" ? 0 : 1}]
  for {set column $shift} {$column < $columns} {incr column 2} {
    set bump_x [expr {$x_first + $column * $rail_offset}]
    for {set row $shift} {$row < $rows} {incr row 2} {
      set bump_y [expr {$y_first + $row * $rail_offset}]
      set best {}
      foreach strap $straps($net) {
        lassign $strap x low high
        if {$bump_y < $low || $bump_y > $high} {
          continue
        }
        if {$best eq {} || abs($x - $bump_x) < abs([lindex $best 0] - $bump_x)} {
          set best $strap
        }
      }
      if {$best eq {}} {
        error "no $net strap on M9 at y $bump_y"
      }
      lassign $best x low high
      foreach step {-1 0 1} {
        set y [expr {$bump_y + $step * $point_step}]
        set y [expr {min(max($y, $low + 0.1), $high - 0.1)}]
        lappend points($net) [format {["M9", %.2f, %.2f]} $x $y]
      }
    }
  }
}

puts [format "# %d x %d bumps a rail, 50 um apart; first VDD bump at (%.2f, %.2f) um" \
  [expr {($columns + 1) / 2}] [expr {($rows + 1) / 2}] $x_first $y_first]
foreach net {VDD VSS} {
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points($net)]} {incr index 3} {
    puts "  [join [lrange $points($net) $index [expr {$index + 2}]] {, }],"
  }
  puts "\]"
}
