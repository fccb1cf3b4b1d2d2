# Floorplan: L outline, macros, notch blockage, pins and taps

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-9)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# Area to place
# Flops that will be swapped for scan flops are counted at the area of their twin.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {!$keep && [string match $scan_flop_pattern [$master getName]]} {
    regsub {^DFFHQN} [$master getName] $scan_twin_prefix twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]

# Outline
# The die is an L: its bounding box is width x height and the north-east quarter is cut out.
# The north-west quarter is two stacked map banks tall plus a band of rows below them. The
# width was sized from the target utilization at RTL freeze and is held since. The band
# brings the L close to square while the strips between the bank columns keep rows of the
# minimum width.
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set tracker [$db findMaster $tracker_master]
set tracker_width [expr {[$tracker getWidth] / double($dbu)}]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]

set half_height [snap_up [expr {2 * $bank_height + $bank_gap + $bank_band_rows * $row_height}] [expr {2 * $row_height}]]
set die_height [expr {2 * $half_height}]
set core_height [expr {$die_height - 2 * $die_margin}]
set half_width [snap_up [expr {$frozen_die_width / 2}] $macro_grid]
set die_width [expr {2 * $half_width}]
puts [format "Die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height $half_width $half_height]
set l_area [expr {($die_width - 2 * $die_margin) * ($half_height - 2 * $die_margin) + ($half_width - 2 * $die_margin) * $half_height}]
puts [format "Utilization over the L at the floorplan %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

set m $die_margin
set die_polygon [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$half_height - $m}] \
  [expr {$half_width - $m}] [expr {$half_height - $m}] [expr {$half_width - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Notch
# Rows already stop at the notch. The polygon floorplan lays an obstruction over it on every
# layer, flush with the inner edges, and reading the DEF lays it again, so sign-off always sees
# it. On the routing layers it is lifted while the pins are placed and rebuilt after them.
create_blockage -region [list $half_width $half_height $die_width $die_height]
set notch_x [expr {round($half_width * $dbu)}]
set notch_y [expr {round($half_height * $dbu)}]
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] eq "ROUTING" && [$box xMin] == $notch_x && [$box yMin] == $notch_y} {
    lappend notch_layers [$box getTechLayer]
    odb::dbObstruction_destroy $obstruction
  }
}

# Map banks
# Four columns of two banks in the north-west quarter, flush with the north edge. Banks
# 0 to 3 take the two west columns and 4 to 7 the two east ones. Columns 0 and 1 stand back
# to back, as do columns 2 and 3, so their pins (left edge, M4) face three logic strips:
# the west strip with the fill and registers, the middle channel with the slot logic of
# banks 2 to 5, and the east strip beside the inner edge with frame control.
# The two banks of a column stand bank_gap apart. The lowest pin of a bank (rd_out[0]) lies
# 48 nm above its lower edge, too near the obstruction of an abutted bank below for the
# router to reach it without a spacing fault.
set quarter_width [expr {$half_width - 2 * $m}]
set strip_width [expr {($quarter_width - 4 * $bank_width) / 3.0}]
if {$strip_width - 2 * $macro_halo < $min_row_width} {
  error [format "North-west strips of %.2f um leave rows under %.1f um" $strip_width $min_row_width]
}
set column_x0 [snap [expr {$m + $strip_width}] $macro_grid]
set column_x2 [snap [expr {$m + 2 * $strip_width + 2 * $bank_width}] $macro_grid]
set column_x [list $column_x0 [expr {$column_x0 + $bank_width}] $column_x2 [expr {$column_x2 + $bank_width}]]
set column_orient {R0 MY R0 MY}
set bank_top [expr {$die_height - $m}]
set upper_bank_y [snap [expr {$bank_top - $bank_height}] $m4_pitch]
set lower_bank_y [snap [expr {$upper_bank_y - $bank_height - $bank_gap}] $m4_pitch]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp $bank_index_pattern [$inst getName] -> index]} {
    error "No bank index in [$inst getName]"
  }
  set column [expr {$index / 2}]
  set y [expr {$index % 2 ? $lower_bank_y : $upper_bank_y}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column] -exact
  $inst setPlacementStatus FIRM
}

# Tracker banks
# Each stands flush with the south edge between the second and third lane slice of its
# half, so every slice keeps a full-height column of rows above its own pixel outputs.
set slice_width [expr {($half_width - $m - $tracker_width - 2 * $macro_halo) / 4.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tracker_master} {
    continue
  }
  if {![regexp $tracker_index_pattern [$inst getName] -> index]} {
    error "No tracker index in [$inst getName]"
  }
  set x0 [expr {$index == 0 ? $m : $half_width}]
  set x [snap [expr {$x0 + 2 * $slice_width + $macro_halo}] $macro_grid]
  place_macro -macro_name [$inst getName] -location [list $x [snap_up $m $m4_pitch]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Lane slice spans along the south edge, west to east
set slice_spans {}
foreach x0 [list $m $half_width] {
  for {set i 0} {$i < 4} {incr i} {
    set left [expr {$x0 + $i * $slice_width + ($i >= 2 ? $tracker_width + 2 * $macro_halo : 0)}]
    lappend slice_spans [list $left [expr {$left + $slice_width}]]
  }
}

# Pins
# Ports are placed by interface, each group spread evenly over its stretch of edge and in
# bit order. Pins on a vertical edge use the horizontal layer and the other way round.
# The kit allows wires on M4 and M5 only on their tracks, so every pin is centred on a
# track of its layer and keeps a free track on either side.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set taken_tracks [dict create]
proc free_track {layer_name edge position} {
  global block dbu taken_tracks
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  while {[dict exists $taken_tracks "$edge $index"]} {
    incr index
  }
  foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    dict set taken_tracks "$edge $neighbour" 1
  }
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins on the inner edges reach 0.192 um into the core, so the router can land on each one
# beyond the wide-metal spacing of the notch obstruction.
set inner_pin_depth 0.192

proc place_pin_group {names edge from to} {
  global pin_layer_hor pin_layer_ver half_width half_height inner_pin_depth
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set layer [expr {$edge in {west inner_vertical} ? $pin_layer_hor : $pin_layer_ver}]
    set track [free_track $layer $edge $position]
    set size {}
    switch $edge {
      west { set location [list 0.042 $track] }
      inner_vertical {
        set location [list [expr {$half_width - $inner_pin_depth / 2}] $track]
        set size [list -pin_size [list $inner_pin_depth 0.024]]
      }
      inner_horizontal {
        set location [list $track [expr {$half_height - $inner_pin_depth / 2}]]
        set size [list -pin_size [list 0.024 $inner_pin_depth]]
      }
      south { set location [list $track 0.042] }
    }
    place_pin -pin_name $name -layer $layer -location $location {*}$size
    set position [expr {$position + $step}]
  }
}

set k $pin_corner_keepout

# West edge, upper half: map stream to the north, register port below it
set map_pins [concat {fabric_clk fabric_rst_n map_tvalid map_tready map_tlast map_tuser} [port_names map_tdata*]]
set reg_pins [concat {reg_clk reg_rst_n reg_req reg_write reg_ack} [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_rdata*]]
set upper_span [expr {$half_height - $k}]
set map_share [expr {double([llength $map_pins]) / ([llength $map_pins] + [llength $reg_pins])}]
set map_bottom [expr {$die_height - $k - $map_share * $upper_span}]
place_pin_group [lreverse $map_pins] west $map_bottom [expr {$die_height - $k}]
place_pin_group [lreverse $reg_pins] west $half_height $map_bottom

# West edge, lower half: test ports
set test_pins [concat {scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
place_pin_group $test_pins west $k [expr {$half_height - $k}]

# Reentrant corner: core clock and reset on the vertical inner edge, pixel flags on the horizontal one
place_pin_group {core_rst_n core_clk} inner_vertical $half_height [expr {$half_height + $k}]
place_pin_group {pix_in_valid pix_in_frame_start pix_in_line_start pix_in_ob_row} inner_horizontal \
  $half_width [expr {$half_width + $k}]

# Pixel inputs: lanes 3 to 0 up the vertical inner edge, lanes 4 to 7 over their slices
set lane_span [expr {($die_height - 2 * $k - $half_height) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits "pix_in_data\[[expr {16 * $lane + $bit}]\]"
  }
  set from [expr {$half_height + $k + (3 - $lane) * $lane_span}]
  place_pin_group $bits inner_vertical $from [expr {$from + $lane_span}]
}
for {set lane 4} {$lane < 8} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits "pix_in_data\[[expr {16 * $lane + $bit}]\]"
  }
  set span [lindex $slice_spans $lane]
  set from [expr {max([lindex $span 0], $half_width + $k)}]
  place_pin_group $bits inner_horizontal $from [lindex $span 1]
}

# Pixel outputs: each lane under its slice, flags at the middle of the south edge
set flag_width [expr {2 * $k}]
for {set lane 0} {$lane < 8} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits "pix_out_data\[[expr {16 * $lane + $bit}]\]"
  }
  set span [lindex $slice_spans $lane]
  set from [lindex $span 0]
  set to [lindex $span 1]
  if {$lane == 0} { set from [expr {$from + $k}] }
  if {$lane == 3} { set to [expr {$to - $flag_width}] }
  if {$lane == 4} { set from [expr {$from + $flag_width}] }
  if {$lane == 7} { set to [expr {$to - $k}] }
  place_pin_group $bits south $from $to
}
place_pin_group {pix_out_valid pix_out_frame_start pix_out_line_start pix_out_ob_row} south \
  [expr {$half_width - $flag_width}] [expr {$half_width + $flag_width}]

# Unplaced ports
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] has no place on the outline"
  }
}

# Notch obstruction
# The obstruction is as wide as the notch, so the kit's wide-metal spacing (0.072 um on M4 to
# M7) holds every routed shape that far off the inner edges. It goes back as it was, except on
# the pin layer of an inner edge, where a pin that touches it counts as a short in the router
# (not in sign-off). There it stands one spacing off that edge, and strips of that depth just
# inside the edge, open by one spacing on either side of each pin, keep the other wires back.
proc open_spans {from to pins gap} {
  set spans {}
  set start $from
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin low high
    if {$low - $gap > $start} {
      lappend spans [list $start [expr {$low - $gap}]]
    }
    set start [expr {max($start, $high + $gap)}]
  }
  if {$to > $start} {
    lappend spans [list $start $to]
  }
  return $spans
}

set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set notch_span [expr {$die_x - $notch_x}]
foreach layer $notch_layers {
  set vertical_pins {}
  set horizontal_pins {}
  foreach bterm [$block getBTerms] {
    foreach box [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
        lappend vertical_pins [list [$box yMin] [$box yMax]]
      }
      if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        lappend horizontal_pins [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$vertical_pins eq {} && $horizontal_pins eq {}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
    continue
  }

  set keepout [$layer getSpacing $notch_span $notch_span]
  set x0 [expr {$notch_x + ($vertical_pins ne {} ? $keepout : 0)}]
  set y0 [expr {$notch_y + ($horizontal_pins ne {} ? $keepout : 0)}]
  odb::dbObstruction_create $block $layer $x0 $y0 $die_x $die_y
  odb::dbObstruction_create $block $layer [expr {$notch_x - $keepout}] [expr {$notch_y - $keepout}] \
    [expr {$notch_x + $keepout}] [expr {$notch_y + $keepout}]
  if {$vertical_pins ne {}} {
    foreach span [open_spans $notch_y $die_y $vertical_pins $keepout] {
      odb::dbObstruction_create $block $layer [expr {$notch_x - $keepout}] [lindex $span 0] $notch_x [lindex $span 1]
    }
  }
  if {$horizontal_pins ne {}} {
    foreach span [open_spans $notch_x $die_x $horizontal_pins $keepout] {
      odb::dbObstruction_create $block $layer [lindex $span 0] [expr {$notch_y - $keepout}] [lindex $span 1] $notch_y
    }
  }
}

# Taps
# Row pieces shorter than the minimum width are dropped, because the kit's tap rule
# leaves them untapped beside a macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Spare gates
# Every input is tied low through a tie cell of its group, and outputs stay open. Cells and
# tie nets are dont_touch, so no repair sizes, buffers or removes them. They are placed in
# their clusters after global placement.
set tie_master [$db findMaster $spare_tie]
set spare_count 0
set spares {}
set tie_nets {}
foreach {cluster pattern} $spare_clusters {
  set tied 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_[string tolower $cell]_$i]
      lappend spares $inst
      incr spare_count
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {$inputs eq {}} {
        continue
      }
      if {$tied % $spare_tie_fanout == 0} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_[expr {$tied / $spare_tie_fanout}]]
        set tie_net [odb::dbNet_create $block [$tie getName]_low]
        [$tie findITerm L] connect $tie_net
        lappend spares $tie
        lappend tie_nets $tie_net
        incr spare_count
      }
      foreach iterm $inputs {
        $iterm connect $tie_net
      }
      incr tied
    }
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "Spare gates: $spare_count cells with their tie cells in [expr {[llength $spare_clusters] / 2}] clusters"

# Checkpoint
file mkdir $layout_dir
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
