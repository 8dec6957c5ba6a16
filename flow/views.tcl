# Hand-off views of the final block. With CORNER set, the Liberty timing
# model of that corner; without it, the abstract, netlist, parasitics,
# constraints and macro placement.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $build_dir/views
set final_dir $build_dir/final
file mkdir $out_dir
read_db $final_dir/$design.odb
set block [ord::get_db_block]

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  file copy -force $final_dir/$design.v $out_dir/$design.v
  foreach spef [glob $final_dir/${design}_*.spef] {
    file copy -force $spef $out_dir/[file tail $spef]
  }
  file copy -force $sdc_file $out_dir/$design.sdc

  set macros [open $out_dir/macros.txt w]
  puts $macros [format "%-72s %-20s %10s %10s %s" instance master x_um y_um orientation]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      puts $macros [format "%-72s %-20s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
    }
  }
  close $macros
  exit
}

# One corner a session: with several loaded, every model got the slow
# corner's clock to output
set corner $::env(CORNER)
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner $flavours] [macro_liberty_files]] {
  read_liberty $file
}

# The model must not count the clock port's driving cell into its arcs, so
# the constraints are read without set_driving_cell
set sdc [read [open $sdc_file]]
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc {} sdc
set model_sdc $out_dir/model.sdc
set file [open $model_sdc w]
puts $file $sdc
close $file
set sdc_file $model_sdc
set ::clock_tree_built 1
read_constraints func
read_spef $final_dir/${design}_$corner.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_sdc -no_timestamp $out_dir/${design}_func.sdc
}
