# Worst paths through the ECO's cells, on sign-off's extraction of the ECO's layout

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
define_corners ss ff
read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set parasitics_dir [setting_from_env PARASITICS_DIR build/signoff/fpn_corrector-rev02/parasitics]
read_spef -corner ss $parasitics_dir/SS.spef
read_spef -corner ff $parasitics_dir/FF.spef

# Every cell that release 1.1 lacks
set start_def [setting_from_env START_DEF build/layout/final.def]
set base {}
set handle [open $start_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+- (\S+) \S+ } $line -> name]} {
    dict set base $name 1
    dict set base [string map {\\ {}} $name] 1
  }
}
close $handle
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_pins {*}[get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == output"]
  }
}
puts "ECO paths: [llength $new_pins] outputs of new cells"

foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $new_pins -group_path_count 3 \
      -fields {slew cap input_pins} -digits 1
  }
}
