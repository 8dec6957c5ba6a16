# Trial reroute: the nets of the detailed route's last markers, and those listed
# in flow/eco_reroute_nets.txt, lose their wires and are routed again on the
# swap ECO's database. Every other net keeps its wires and loses its guides,
# so that the router assigns tracks to the named nets alone. This session
# runs no extraction: extraction drops the router's patches from the
# database in memory, and a route of such a database starts with millions
# of markers (eco-6).
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $build_dir/reroute
file mkdir $out_dir
read_db $build_dir/eco/$design.odb
set block [ord::get_db_block]

# named nets
set names {}
set file [open $build_dir/route/drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
}
close $file
set file [open [file join [file dirname [info script]] eco_reroute_nets.txt]]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend names $name
  }
}
close $file
# nets of pins that an earlier try of this stage found without an access
# point (DRT-1231), whose wires come off too
set access_file $out_dir/access_nets.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  lappend names {*}[split [string trim [read $file]] \n]
  close $file
}
set names [lsort -unique $names]
puts "Nets to route again: [join $names {, }]"

set named [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    error "$name is no net with guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set named $name 1
}
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $named [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "Guides cleared on $cleared nets that keep their wires"

# A pin without an access point stops the router (DRT-1231), on nets that
# keep their wires. Its net then loses its wires as well, and the stage
# starts again from the swap ECO's database, at most five times.
set route_messages ""
if {[catch {tee -variable route_messages [list detailed_route -output_drc $out_dir/drc.rpt \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40]} message]} {
  if {![regexp {Pin (\S+) does not have access point} $route_messages -> pin_name]} {
    error $message
  }
  set tries [expr {[info exists ::env(REROUTE_TRY)] ? $::env(REROUTE_TRY) : 1}]
  if {$tries >= 5} {
    error "DRT-1231 after $tries tries: $message"
  }
  regsub {/[^/]+$} $pin_name {} inst_name
  set terminal [lindex [split $pin_name /] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL" || [[$inst findITerm $terminal] getNet] eq "NULL"} {
    error "no net found for $pin_name"
  }
  set net_name [[[$inst findITerm $terminal] getNet] getName]
  puts "Pin $pin_name has no access point; its net $net_name routes again"
  set file [open $access_file a]
  puts $file $net_name
  close $file
  set ::env(REROUTE_TRY) [expr {$tries + 1}]
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
  exit
}
check_antennas -report_file $out_dir/antennas.rpt
report_design_area
write_db $out_dir/$design.odb
