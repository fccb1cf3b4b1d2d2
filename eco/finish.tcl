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
# The base has two rings on core_clk leaves that the ECO leaves alone.
set wiring_faults [wiring_fault_count]
set report [open $layout_dir/reports/base_wiring.txt r]
set base_wiring_faults [string trim [read $report]]
close $report
if {$wiring_faults > $base_wiring_faults} {
  error "ECO: the wiring check found $wiring_faults faults, the base $base_wiring_faults"
}
route_marker_check $layout_dir/reports/eco_drc.rpt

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
