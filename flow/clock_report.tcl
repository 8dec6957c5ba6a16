# Clock arrival at the registers of clk for one corner (CORNER) on a
# database after the tree (REPORT_DB), on placement parasitics or, for a
# routed database, on its extracted parasitics (REPORT_SPEF)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corners [list $::env(CORNER)]
read_db $::env(REPORT_DB)
read_libraries
set_parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] ports.tcl]
set port_registers [port_registers $block]

# arrivals of clk
set registers {}
set sum 0.0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set cell [get_cells -of_objects $pin]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk" || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set driver_cell [get_cells -of_objects $driver]
  set gated [string match ICG* [get_property $driver_cell ref_name]]
  lappend registers [list [get_name $cell] $arrival $gated [dict exists $port_registers [get_name $cell]] \
    [get_property $pin slew_max] [get_name $driver_cell]]
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $registers]}]
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]

puts [format "Corner %s: %d registers of clk, mean arrival %.1f ps, port window +-%.1f ps" \
  $::env(CORNER) [llength $registers] $mean $window]
puts [format "%-16s %7s %9s %9s %9s %7s" group count earliest mean latest outside]
foreach group {{all gated} {all ungated} {port gated} {port ungated}} {
  lassign $group scope kind
  set count 0
  set total 0.0
  set earliest 1e9
  set latest -1e9
  set outside 0
  foreach register $registers {
    lassign $register name arrival gated port
    if {($scope eq "port" && !$port) || ($kind eq "gated") != $gated} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    incr count
    set total [expr {$total + $offset}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {abs($offset) > $window} {
      incr outside
    }
  }
  if {$count} {
    puts [format "%-16s %7d %+9.1f %+9.1f %+9.1f %7d" "$scope $kind" $count $earliest [expr {$total / $count}] $latest $outside]
  }
}

set slowest [lindex [lsort -real -decreasing -index 4 $registers] 0]
puts [format "Largest clock slew at a register: %.1f ps at %s" [lindex $slowest 4] [lindex $slowest 0]]

puts "Port registers farthest from the mean"
set ports {}
foreach register $registers {
  if {[lindex $register 3]} {
    lappend ports $register
  }
}
set ports [lsort -real -index 1 $ports]
foreach register [concat [lrange $ports 0 4] [lrange $ports end-4 end]] {
  lassign $register name arrival gated port slew driver
  puts [format "  %+7.1f %-56s %s" [expr {$arrival - $mean}] $name $driver]
}
