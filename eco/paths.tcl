# Worst paths through the spares that the ECO uses, on sign-off's extraction of the ECO's layout

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
define_corners ss ff
read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set parasitics_dir [setting_from_env PARASITICS_DIR build/signoff/fpn_corrector-rev03/parasitics]
read_spef -corner ss $parasitics_dir/SS.spef
read_spef -corner ff $parasitics_dir/FF.spef

# Used spares, as the ECO's layout stage lists them
set used_pins {}
set handle [open $layout_dir/reports/eco_spares.txt]
while {[gets $handle line] >= 0} {
  set name [lindex [split $line \t] 0]
  lappend used_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
close $handle
puts "ECO paths: [llength $used_pins] outputs of used spares"

foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $used_pins -group_path_count 3 \
      -fields {slew cap input_pins} -digits 1
  }
}

# Worst slew at SS on the nets that the ECO changed
set handle [open $layout_dir/reports/eco_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set worst_slew 0
set worst_pin ""
foreach name $changed {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts "ECO paths: worst slew of a changed net [format %.1f $worst_slew] at $worst_pin ([llength $changed] nets)"
