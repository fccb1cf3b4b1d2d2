# Revision 02 ECO on release 1.1's final database: status rule and ID

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
define_corners ss ff
read_corner_libraries
set base_dir [setting_from_env BASE_LAYOUT_DIR build/layout]
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# Register port hold in the base
# The worst hold slack at FF from reg_addr, on the base ECO stage's extraction of the same
# wires. The ID decode added below is a short path from those pins, and it is padded to this
# slack, so that the port's hold constraints in the timing models stay where they were.
read_spef $base_dir/7_eco.spef
set port_paths [find_timing_paths -from [get_ports reg_addr*] -path_delay min -corner ff -group_path_count 1]
set port_hold_slack [get_property [lindex $port_paths 0] slack]
puts "ECO: worst hold from reg_addr at FF in the base [format %.1f $port_hold_slack] ps"

# Base cells
# Every cell of release 1.1 keeps its master and place. Fillers are taken out only where a
# new cell goes, and put back with their names wherever they still fit.
set base_cells [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
}
puts "ECO: [dict size $base_cells] cells and [dict size $fillers] fillers in the base"

# Lookups
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc expect_master {inst_name pattern} {
  set master [[[instance $inst_name] getMaster] getName]
  if {![string match $pattern $master]} {
    error "ECO: $inst_name is $master, expected $pattern"
  }
}

# Address bit i as the register block reads it, past its input buffer
proc address_bit {index} {
  set net [[$::block findBTerm "reg_addr\[$index\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "ECO: reg_addr\[$index\] has [llength $loads] loads, expected its input buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "ECO: reg_addr\[$index\] is read by [$buffer getName], not a buffer"
  }
  return [[$buffer findITerm Y] getNet]
}

# Netlist edits
# Nets whose pins change are routed again. A new cell eco_NAME drives the net eco_net_NAME.
set added {}
set groups [dict create]
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc add_cell {group name master inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict lappend ::groups $group $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block [regsub {^eco_} $name eco_net_]]
  [$inst findITerm Y] connect $output
  touch $output
  lappend ::added $inst
  return $output
}

proc move_load {inst_name pin net} {
  set iterm [[instance $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Missing-map event
# In the base, u_frame_ctrl._1131_ (NOR2) gives map_missing without reset to event_flags[3]
# and to bit 0 of MISSING_COUNT from its input A, the inverted map_missing, which also
# reaches the other count bits through three gates. Those four loads now read the inverted
# event, map_missing and not the line's CORRECT_EN, while the queue's own loads of
# map_missing stay as they are. The line's CORRECT_EN is the pending set's at a frame start
# that takes it, and the active set's otherwise. The four registers are read at the buffers
# and inverters beside frame control, since the D input of active_correct_en, which holds
# the same choice, comes too late, and the registers' own outputs are too weak for the wire.
set event_flag {u_frame_ctrl.event_flags[3]$_SDFF_PP0_}
set missing_driver u_frame_ctrl._1131_
expect_master $missing_driver NOR2*
if {[[pin_net $event_flag D] getName] ne [[pin_net $missing_driver Y] getName]} {
  error "ECO: $event_flag/D is not driven by $missing_driver"
}
set missing_inverted [pin_net $missing_driver A]
set event_loads [list $missing_driver u_frame_ctrl._1123_ u_frame_ctrl._1129_ u_frame_ctrl._1138_]
foreach gate $event_loads {
  if {[[pin_net $gate A] getName] ne [$missing_inverted getName]} {
    error "ECO: $gate/A does not read the inverted map_missing"
  }
}

# Each register's value at a buffer or inverter behind its output: the cell and the number
# of inversions from the register's stored value
proc register_copy {flop cell inversions} {
  set found [expr {[string match INV* [[[instance $cell] getMaster] getName]] ? 2 : 1}]
  set from [pin_net $cell A]
  while {[$from getName] ne [[pin_net $flop QN] getName]} {
    set driver ""
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
      error "ECO: $cell is not a copy of $flop"
    }
    if {$kind eq "INV"} {
      incr found
    }
    set from [pin_net [$driver getName] A]
  }
  if {$found != $inversions} {
    error "ECO: $cell has $found inversions from $flop, expected $inversions"
  }
  return [pin_net $cell Y]
}
set frame_start [register_copy {u_frame_ctrl.s0_frame_start$_SDFF_PP0_} u_frame_ctrl._0943_ 2]
set pending_ready [register_copy {u_config_cdc.pending_ready$_DFFE_PP_} load_slew80602 2]
set pending_correct [register_copy {u_config_cdc.pending_ctrl[0]$_DFFE_PP_} load_slew80616 2]
set active_correct_inverted [register_copy {u_frame_ctrl.active_correct_en$_SDFF_PP1_} load_slew80316 1]

set switch_inverted [add_cell event eco_switch_n NAND2x1_ASAP7_75t_R [list A $frame_start B $pending_ready]]
set pending_off [add_cell event eco_pending_off NOR2x1_ASAP7_75t_R [list A $switch_inverted B $pending_correct]]
set correct_inverted [add_cell event eco_correct_n AO21x1_ASAP7_75t_R [list A1 $switch_inverted \
  A2 $active_correct_inverted B $pending_off]]
set event_inverted [add_cell event eco_missing_event_n OR2x2_ASAP7_75t_SL [list A $missing_inverted B $correct_inverted]]
foreach gate $event_loads {
  move_load $gate A $event_inverted
}

# ID revision 02
# At address 0x000 a completed read loads 0x4650_4E01 into reg_rdata, so bit 0 is the read
# strobe there and bit 1 is 0. Bit 0 is cleared and bit 1 takes the strobe.
set rdata0_flop {u_regs.reg_rdata[0]$_SDFF_PP0_}
set rdata1_flop {u_regs.reg_rdata[1]$_SDFF_PP0_}
set rdata0 [pin_net $rdata0_flop D]
set rdata1 [pin_net $rdata1_flop D]
set any_bits {}
foreach group {0 1 2 3} {
  set inputs {}
  foreach pin {A B C D} offset {0 1 2 3} {
    lappend inputs $pin [address_bit [expr {4 * $group + $offset}]]
  }
  lappend any_bits [add_cell decode eco_id_address_$group OR4x2_ASAP7_75t_R $inputs]
}
set id_miss [add_cell decode eco_id_miss OR4x2_ASAP7_75t_R [list A [lindex $any_bits 0] B [lindex $any_bits 1] \
  C [lindex $any_bits 2] D [lindex $any_bits 3]]]
set id_hit [add_cell data eco_id_hit INVx1_ASAP7_75t_R [list A $id_miss]]
set rdata0_new [add_cell data eco_id_rdata0 AND2x2_ASAP7_75t_R [list A $rdata0 B $id_miss]]
set rdata1_new [add_cell data eco_id_rdata1 AO21x1_ASAP7_75t_R [list A1 $rdata0 A2 $id_hit B $rdata1]]
move_load $rdata0_flop D $rdata0_new
move_load $rdata1_flop D $rdata1_new
puts "ECO: [llength $added] cells added, [dict size $touched] nets change pins"

# Placement of new cells
# The cells of each group go to the middle of the base pins that the group connects, and the
# fillers within three rows of that spot make room for the legalizer.
proc base_pins_centre {cells} {
  set x 0
  set y 0
  set count 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $::base_cells [$other_inst getName]]} {
          set box [$other_inst getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set clear_window [expr {round(3 * [$block getDbUnitsPerMicron] * 1.08)}]
set removed_fillers [dict create]
dict for {group cells} $groups {
  lassign [base_pins_centre $cells] x y
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict for {name record} $fillers {
    lassign $record master filler_x filler_y
    if {abs($filler_x - $x) <= $clear_window && abs($filler_y - $y) <= $clear_window
        && ![dict exists $removed_fillers $name]} {
      odb::dbInst_destroy [$block findInst $name]
      dict set removed_fillers $name $record
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Fillers that a new cell landed on are dropped as well.
proc clear_fillers_under {cells} {
  global block fillers removed_fillers
  foreach inst $cells {
    set box [$inst getBBox]
    foreach filler [$block getInsts] {
      if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set other [$filler getBBox]
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
          && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        dict set removed_fillers [$filler getName] [dict get $fillers [$filler getName]]
        odb::dbInst_destroy $filler
      }
    }
  }
}
clear_fillers_under $added

# Routing of the changed nets
proc route_touched {} {
  global touched layout_dir min_routing_layer max_routing_layer
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $layout_dir/eco.spef
  read_spef $layout_dir/eco.spef
}

route_touched
puts "ECO timing after the edit"
report_worst_slack -max
report_worst_slack -min
write_db $layout_dir/eco_edit.odb

# Repair
# The ECO stage's repairs run at its margins for extracted wires, on the new cells and the
# nets whose pins changed. Every other cell and net of the base is dont_touch, so no base
# cell is resized or moved and no other net is buffered.
set eco_hold_margin 15
set dont_touch_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend dont_touch_nets [$net getName]
  }
}
set_dont_touch [get_nets $dont_touch_nets]
set_dont_touch [get_cells [dict keys $base_cells]]

global_route -start_incremental
repair_design -slew_margin $slew_margin_extracted -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_hold $eco_hold_margin

# The ID decode alone is then padded to the base's register port hold.
set other_nets {}
dict for {name net} $touched {
  if {![string match eco_net_id_* $name]} {
    lappend other_nets $name
  }
}
set_dont_touch [get_nets $other_nets]
repair_hold $port_hold_slack
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $added $inst] < 0} {
    lappend repaired $inst
  }
}
puts "ECO: repair added [llength $repaired] cells"
if {[llength $repaired] > 0} {
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  clear_fillers_under $repaired
  lappend added {*}$repaired
  route_touched
} else {
  global_route -end_incremental
}

foreach inst $added {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] $nets"
}
puts "ECO: [llength $added] cells added, [dict size $touched] nets routed again"

# Timing through the new cells
foreach corner {ss ff} {
  puts "Corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
  report_checks -corner $corner -path_delay max -through [get_pins eco_*/Y] -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $layout_dir/reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins eco_*/Y] -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $layout_dir/reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/eco_electrical.rpt

# Netlist
# Written without the fillers, which have no signal pins and no Liberty view, as the finish
# stage writes release 1.1's.
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $filler_masters $layout_dir/final.v

# Fill
# The fillers taken out go back with their names where no new cell stands, and the kit's
# plain fillers close what is left.
set restored 0
dict for {name record} $removed_fillers {
  lassign $record master x y orient
  set filler [odb::dbInst_create $block [$db findMaster $master] $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  set box [$filler getBBox]
  set blocked 0
  foreach inst $added {
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    odb::dbInst_destroy $filler
  } else {
    incr restored
  }
}
puts "ECO: [dict size $removed_fillers] fillers taken out, $restored put back"
filler_placement -prefix FILLER_ECO_ $filler_masters
global_connect
check_placement -verbose

# Final views
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
