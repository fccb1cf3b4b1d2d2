# Hand-off views of the final layout at one corner and grade: Liberty model, abstract LEF, aged timing or port timing

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set corner [setting_from_env HANDOFF_CORNER SS]
set grade [setting_from_env HANDOFF_GRADE 1000]

# Libraries of this corner only
# Each corner gets a session of its own. With several corners loaded, every model
# written takes the slow corner's clock-to-output, which hides hold at the top.
set lib_corner $corner
read_libraries
read_db $layout_dir/final.odb

# Abstract
# Every layer that the block uses is blocked over the die. The outline and the
# supply pin layers are mended afterwards, outside the tool.
set lef_file [setting_from_env HANDOFF_LEF ""]
if {$lef_file ne ""} {
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# Parasitics
# Without a sign-off extraction of this same layout, the session extracts the final
# database itself. The kit's rules have a single corner, so all three files agree.
set spef_file $handoff_dir/spef/${design}_$corner.spef
if {![file exists $spef_file]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# Constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Aged timing of one mode
set timing_dir [setting_from_env HANDOFF_TIMING ""]
if {$timing_dir ne ""} {
  file mkdir $timing_dir
  set_cmd_units -time ns -capacitance fF
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 4 \
    > $timing_dir/setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 4 \
    > $timing_dir/hold.rpt
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  exit
}

# Port timing of one mode
# One report per port group and check, of the paths from an input group or to an output
# group. Clock ports are left out: a path from one is any path that its clock launches.
set ports_dir [setting_from_env HANDOFF_PORTS ""]
if {$ports_dir ne ""} {
  file mkdir $ports_dir
  set_cmd_units -time ns -capacitance fF
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set group_list [open $ports_dir/groups.txt w]
  foreach {direction side ports} [list in -from [all_inputs] out -to [all_outputs]] {
    set groups [dict create]
    foreach port $ports {
      set name [get_full_name $port]
      if {$name ni $clock_ports} {
        dict lappend groups [regsub {\[[0-9]+\]$} $name ""] $port
      }
    }
    dict for {group members} $groups {
      puts $group_list "$direction $group"
      report_checks $side $members -path_delay max -digits 4 > $ports_dir/${direction}_$group.setup.rpt
      report_checks $side $members -path_delay min -digits 4 > $ports_dir/${direction}_$group.hold.rpt
    }
  }
  close $group_list
  exit
}

# Timing model
# The SDC given here has no set_driving_cell. With it, the model counts the port's
# driving cell into every arc, and the top reads hold about 25 ps too good.
set lib_file $handoff_dir/lib/${design}_${grade}_$corner.lib
write_timing_model -library_name ${design}_${grade}_$corner -cell_name $design $lib_file

# Grade label
# The library's comment names the grade and the SDC, so that a model copied out of the
# set still says which constraints it was written from.
set label "$design at $corner, grade $grade, from [file tail [setting_from_env HANDOFF_SDC_NAME $sdc_file]] without set_driving_cell"
set model [open $lib_file r]
set text [read $model]
close $model
if {![regsub {\n  comment : "[^"\n]*";} $text "\n  comment : \"$label\";" text]} {
  error "handoff: no library comment in $lib_file to name the grade"
}
set model [open $lib_file w]
puts -nonewline $model $text
close $model
