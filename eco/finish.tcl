# Revision 03 ECO: final database, netlist and timing of the spliced layout

source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
foreach command {wiring_fault_count route_marker_check} {
  if {[info procs $command] eq ""} {
    error "ECO: the layout tool gives no $command (ECO_HOOKS)"
  }
}
set_thread_count $threads
define_corners ss ff
read_corner_libraries
read_def $layout_dir/final.def
set block [ord::get_db_block]

# Placement and wiring
check_placement
# Wiring, router markers and antennas against the base: two rings on core_clk leaves and the
# notch markers are release 2.0's own.
set handle [open $layout_dir/reports/base_checks.txt]
set base [dict create {*}[read $handle]]
close $handle
set wiring_faults [wiring_fault_count]
route_marker_check $layout_dir/reports/eco_drc.rpt
set handle [open $layout_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $layout_dir/reports/eco_antenna.rpt]
puts "ECO: wiring faults $wiring_faults, router markers $markers, antenna nets $antenna_nets;\
  base [dict get $base wiring], [dict get $base markers], [dict get $base antenna]"
if {$wiring_faults > [dict get $base wiring] || $markers > [dict get $base markers]
    || $antenna_nets > [dict get $base antenna]} {
  error "ECO: the layout has more wiring faults, router markers or antenna nets than the base"
}

# Netlist, written without the fillers, which have no signal pins and no Liberty view
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $filler_masters $layout_dir/final.v
write_db $layout_dir/final.odb

# Timing on the layout's own extraction
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set spare_outputs [get_pins -quiet -of_objects [get_cells spare_registers_*] -filter "direction == output"]
foreach corner {ss ff} {
  puts "Corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
  report_checks -corner $corner -path_delay max -through $spare_outputs -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $layout_dir/reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through $spare_outputs -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $layout_dir/reports/eco_hold_$corner.rpt
  report_checks -corner $corner -path_delay min -to [get_pins spare_registers_*/D] \
    -fields {slew cap input_pins} -digits 1 >> $layout_dir/reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/eco_electrical.rpt

# Slew and load of every net that the ECO changed, worst corner first
set report [open $layout_dir/reports/eco_nets.txt r]
set changed [split [string trim [read $report]] \n]
close $report
set pins {}
foreach name $changed {
  lappend pins {*}[get_pins -quiet -of_objects [get_nets $name]]
}
set report [open $layout_dir/reports/eco_slew_ss.txt w]
foreach pin $pins {
  puts $report "[get_full_name $pin]\t[format %.1f [get_property $pin slew_max]]"
}
close $report
