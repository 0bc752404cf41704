source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 6_final.odb
read_spef $results_dir/6_final.spef

# The clock ports' driving cell would otherwise be counted into every arc of
# the model.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_drive 0 [get_ports [get_full_name $source]]
  }
}

set corner [lindex $corners 0]
write_timing_model -library_name ${design_name}_$corner $results_dir/6_final_$corner.lib
