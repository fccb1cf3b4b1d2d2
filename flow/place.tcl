# Placement: timing-driven global placement, scan stitching, repair and legalization

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_libraries
read_db $layout_dir/3_scan_swap.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global placement
# Nets are weighted by slack, but the placer's own buffering is left off, because it
# added 24,000 buffers on the first full netlist that the repairs below then did
# without, for the same slack.
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0
write_db $layout_dir/4_1_global.odb

# Scan chains and scan enable tree
source [file dirname [info script]]/scan_stitch.tcl

# Spare gates
# Each cluster is laid out in rows of spare_row_width around the centroid of its units'
# standard cells, and legalization then fits it between the cells already there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centroids [dict create]
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match spare_* $name]} {
    continue
  }
  foreach {cluster pattern} $spare_clusters {
    if {[regexp $pattern $name]} {
      lassign [inst_center $inst] x y
      dict update centroids $cluster sums {
        if {![info exists sums]} {
          set sums {0 0 0}
        }
        lassign $sums sum_x sum_y count
        set sums [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      }
      break
    }
  }
}
foreach {cluster pattern} $spare_clusters {
  if {![dict exists $centroids $cluster]} {
    error "Spare cluster $cluster matches no cell"
  }
  lassign [dict get $centroids $cluster] sum_x sum_y count
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set width [expr {round($spare_row_width * $dbu)}]
  set rows [expr {int(ceil(double($area) / $row_height / $width))}]
  set x0 [expr {$center_x - $width / 2}]
  set y [expr {$center_y - $rows * $row_height / 2}]

  # A centroid can fall on an SRAM, since a unit's cells may sit on both sides of it.
  # The cluster then moves sideways to the nearer side of the SRAM's halo.
  set halo [expr {round($macro_halo * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x0 + $width > [$box xMin] - $halo && $x0 < [$box xMax] + $halo
        && $y + $rows * $row_height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set west [expr {[$box xMin] - $halo - $width}]
      set east [expr {[$box xMax] + $halo}]
      set x0 [expr {abs($west - $x0) <= abs($east - $x0) ? $west : $east}]
    }
  }
  set x $x0
  foreach inst $members {
    if {$x + [[$inst getMaster] getWidth] > $x0 + $width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts [format "Spare cluster %s at (%.1f, %.1f) um, %d cells in rows from x = %.1f um" $cluster \
    [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] [llength $members] [expr {$x0 / double($dbu)}]]
}

# Port buffers
# Every port that switches gets a buffer of its own. The chains are stitched first, so
# that scan_in and scan_out get theirs too.
buffer_ports -inputs -outputs

# Repair and legalization
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_placed -cap_margin $cap_margin
detailed_placement

# Drivers of long nets
# A logic gate with a far load is placed among its inputs, and the slew repair buffers its net
# as far from it as the slew limit allows. Bank 6's ce_in gate (an AO21x2) was left driving 41 um
# of M6 and M7 that way, which sign-off's extraction read at 62.2 ps, 11% over ours. A net that
# is still long after the slew repair gets a buffer beside its driver, which the repairs below
# size for the run.
set long_net_length 30.0
set long_net_loads 4
set long_net_buffer BUFx4f_ASAP7_75t_R
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  set box [$net getTermBBox]
  if {[llength $iterms] > $long_net_loads + 1 || [$box dx] + [$box dy] < $long_net_length * $dbu} {
    continue
  }
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB|INV|CKINV|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        lappend long_nets [list [$net getName] [inst_center [$iterm getInst]]]
      }
    }
  }
}
foreach entry $long_nets {
  lassign $entry name center
  lassign $center x y
  insert_buffer -buffer_cell $long_net_buffer -net $name -buffer_name long_drive \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Long nets buffered at their driver: [llength $long_nets]"

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Slew after sizing
# Setup repair sizes cells up to the library's slew limit, not to the margin under it, so
# it leaves nets between the two. Left to the tree stage, those nets got slow buffers on
# paths that met here: two of them cost a lane's dark product 52 ps. They are repaired here,
# and setup on the few paths that they slow is repaired once more.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_placed -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement
check_placement

# Supplies of the new cells
global_connect
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
file mkdir $layout_dir/reports
estimate_parasitics -placement
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_worst_slack -max
report_tns
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/reports/4_place_setup.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $layout_dir/reports/4_place_worst.rpt
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/4_place_electrical.rpt
check_setup -verbose > $layout_dir/reports/4_place_check_setup.rpt
check_routability -report_file $layout_dir/reports/4_place_congestion.rpt

# Checkpoint
write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v
