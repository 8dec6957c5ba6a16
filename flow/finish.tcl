# Finish: filler, supplies, the final database, netlist and parasitics
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $build_dir/final
file mkdir $out_dir
read_db $build_dir/eco/$design.odb
read_libraries
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_propagated_clock [all_clocks]

# Plain filler only: decap cells carry M1 that can break spacing to wires
# that are already routed. The placer fills next to each cell with filler of
# its own threshold voltage, so every flavour needs its own.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
# global_connect passes over instances marked dont_touch, and the useful-skew
# passes mark the second and third clock delay buffers that they add: the
# release run of 9e88b01 left 141 of them with VDD and VSS on no net (282
# supply pins, the grid check). Their supply pins are joined here by name,
# with the mark lifted for the join and set again.
set block [ord::get_db_block]
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach {pin net} $supplies {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      incr joined
    }
  }
}
puts "Supply pins joined past dont_touch (the mark is kept): $joined"
check_placement -verbose
report_design_area

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out_dir/$design.v

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics
set spef_corners {SS TT FF}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $spef_corners {
  write_spef $out_dir/${design}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# final timing in the flow's mode
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $out_dir/paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
