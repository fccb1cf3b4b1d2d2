# ECO round on the routed database: timing and hold repair on extracted wires, then an incremental route

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Libraries at the slow and the fast corner
define_corners ss ff
proc read_corner_libraries {} {
  global platform_dir kit_dir vt_flavors lib_families macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {corner lib_corner} {ss SS ff FF} {
    foreach vt $vt_flavors {
      foreach family $lib_families {
        set pattern asap7sc7p5t_${family}_${vt}VT_${lib_corner}_nldm_*.lib*
        set found [glob -nocomplain $kit_dir/$pattern]
        if {$found eq ""} {
          set found [glob $platform_dir/lib/NLDM/$pattern]
        }
        read_liberty -corner $corner [lindex [lsort $found] 0]
      }
    }
    foreach master $macro_masters {
      set found [glob -nocomplain $kit_dir/$master.lib*]
      if {$found eq ""} {
        set found [glob $platform_dir/lib/NLDM/$master.lib]
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
}
read_corner_libraries

read_db [setting_from_env ECO_DB $layout_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. Signoff's
# own extraction is taken when a run has left one, since its slack is the one to meet.
set spef_file [setting_from_env ECO_SPEF [lindex [lsort [glob -nocomplain build/signoff/$design/parasitics/*.spef]] 0]]
if {$spef_file eq ""} {
  set spef_file $layout_dir/reports/eco_input.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file
puts "ECO timing before, on $spef_file"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set hold_margin 5
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalization
# Cells that the repair left alone are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Incremental route
# The wires of every net on a changed cell are taken up, because a new or resized cell
# has its pins in new places.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $layout_dir/reports/eco_antenna.rpt

# Timing after the round
# Extraction refuses a layout with a short, so the global routes stand in then and
# the round still reports. Sign-off extracts the result again in any case.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "ECO timing after, on global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $layout_dir/reports/eco_output.spef
  read_spef $layout_dir/reports/eco_output.spef
  puts "ECO timing after, on extracted wires"
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/reports/eco_hold.rpt

# Final views, with the netlist written ahead of the fill
write_verilog $layout_dir/eco.v
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
