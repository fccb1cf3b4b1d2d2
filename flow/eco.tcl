# ECO round on the routed database: repair on the extracted wires, then an incremental route

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
define_corners ss ff
read_corner_libraries
read_db $layout_dir/6_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
keep_net_layers M6-M7 [clock_trunk_net_names]
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# Parasitics
# The route stage's extraction belongs to this database. ECO_SPEF can name sign-off's own
# extraction instead, but only one made from this same routed layout.
set spef_file [setting_from_env ECO_SPEF $layout_dir/6_route.spef]
read_spef $spef_file
puts "ECO timing before, on $spef_file"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/7_eco_electrical_before.rpt

# Round of repairs
# The repairs run on the extracted wires that are loaded. Cells that they left alone are
# locked for legalization, so only new and resized cells move, and the wires of every net
# on a changed cell are taken up and routed again, because its pins have moved.
proc eco_round {name repairs} {
  global layout_dir min_routing_layer max_routing_layer block
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  uplevel #0 $repairs

  set changed {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $masters_before $inst_name] && [dict get $masters_before $inst_name] eq [[$inst getMaster] getName]} {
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
  check_placement
  puts "ECO $name: [llength $changed] cells added or resized"

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $name: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/reports/7_eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  check_antennas -report_file $layout_dir/reports/7_eco_antenna.rpt

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $layout_dir/7_eco.spef
  read_spef $layout_dir/7_eco.spef
}

# Hold is repaired to 15 ps on the extracted wires, so that 12 ps stay at FF in sign-off for
# the chip's flat timing, where a block's hold read a few ps worse than alone. Repaired ends
# sit at the margin itself, and sign-off's extraction reads single scan hops up to 3 ps worse
# than ours: 13 ps here gave 11.0 ps in sign-off, 15 ps gave 12.6 ps.
set eco_hold_margin 15

# Setup is repaired to 25 ps on the extracted wires. The 1.1 GHz grade's release bar is 20 ps
# at SS, and sign-off's extraction reads the ECO round's slack within about 5 ps. With no
# margin the repair stopped at the first path to reach zero, and three layouts of one RTL ended
# between +0.1 and +21 ps.
set eco_setup_margin 25

# First round
# Slew is repaired after hold, because the hold cells load the nets they join. Slew repair
# upsizes some of those weak hold cells and speeds their paths up (an SRAM data input fell to
# -0.3 ps at FF), so hold is repaired once more behind it.
eco_round first {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$setup_repair_options
  repair_hold $eco_hold_margin
  repair_design -slew_margin $slew_margin_routed -cap_margin $cap_margin
  repair_hold $eco_hold_margin
}

# Second round
# The first round times the nets that it changes on estimated wires, and a weak hold cell
# that it put ahead of a large buffer read 75 ps at SS in sign-off. Slew is repaired once
# more on the first round's own extraction, with the margin that the extraction's gap to
# sign-off's needs, and hold after it.
eco_round second {
  repair_design -slew_margin $slew_margin_extracted -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$setup_repair_options
  repair_hold $eco_hold_margin
}

# Long runs on M6 and M7
# Sign-off's extraction gives a long run on M6 and M7 about 7% more capacitance than ours (6.58
# against 6.15 fF on 43 um of M7 from a pixel input's port buffer, 64.5 ps of slew there against
# 60.7 ps here). The slew margin can't cover that without slowing short nets too: 27% took 34 ps
# of setup. So the driver of such a run is made stronger where its slew, with the gap added,
# comes within 2 ps of the release bar. A buffer or an inverter takes the next size, a logic
# gate the next drive of its own function, and a gate or flop that has none gets a buffer beside
# it. An SRAM output keeps its fixed drive, and is listed.
set upper_layers {M6 M7}
set upper_run_length 20.0
set upper_gap 0.07
set upper_slew_target 64.7
set buffer_ladder {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set inverter_ladder {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set upper_run_buffer BUFx4f_ASAP7_75t_R

proc upper_run {net} {
  global upper_layers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0.0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$last ne "" && $layer in $upper_layers} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
  }
  return [expr {$length / $dbu}]
}

# Next drive of a master's own function in its Vt, or "" where there is none
proc barred {master} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc stronger_master {master} {
  global buffer_ladder inverter_ladder
  if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> function drive suffix]} {
    return ""
  }
  foreach ladder [list $buffer_ladder $inverter_ladder] {
    set step [lsearch -exact $ladder $function$drive]
    if {$step >= 0} {
      foreach next [lrange $ladder [expr {$step + 1}] end] {
        if {![barred $next$suffix] && [[ord::get_db] findMaster $next$suffix] ne "NULL"} {
          return $next$suffix
        }
      }
      return ""
    }
  }
  set strength [string map {p . f ""} [string range $drive 1 end]]
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(\[0-9p\]+f?)${suffix}\$" $name -> other]} {
        continue
      }
      if {[barred $name]} {
        continue
      }
      set other_strength [string map {p . f ""} $other]
      if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}

proc strengthen_long_run_drivers {} {
  global upper_run_length upper_gap upper_slew_target upper_run_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set sized 0
  set buffered 0
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $upper_run_length * $dbu} {
      continue
    }
    set run [upper_run $net]
    if {$run < $upper_run_length} {
      continue
    }
    set driver ""
    set slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew * (1 + $upper_gap) <= $upper_slew_target} {
      continue
    }
    set line [format "Long run %s: %.1f um on M6 and M7, %.1f ps," [$net getName] $run $slew]
    if {$driver eq ""} {
      puts "$line driven by a port, left as it is"
      incr left
      continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock]} {
      puts "$line driver $master is an SRAM, left as it is"
      incr left
      continue
    }
    if {[string match HB* $master]} {
      puts "$line driver $master is a hold cell, left as it is"
      incr left
      continue
    }
    set bigger [stronger_master $master]
    if {$bigger ne ""} {
      if {![$driver swapMaster [$db findMaster $bigger]]} {
        error "Long run [$net getName]: $master could not be swapped for $bigger"
      }
      incr sized
      puts "$line $master to $bigger"
    } elseif {![regexp {^(BUF|INV|CKINV)} $master]} {
      set center_x [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2.0 / $dbu}]
      set center_y [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $upper_run_buffer -net [$net getName] -buffer_name long_run \
        -location [list $center_x $center_y]
      incr buffered
      puts "$line $master has no stronger drive, buffered beside it"
    } else {
      puts "$line $master is the largest of its kind, left as it is"
      incr left
    }
  }
  puts "Long runs: $sized drivers sized up, $buffered buffered, $left left as they are"
}

eco_round long_runs {
  strengthen_long_run_drivers
  repair_hold $eco_hold_margin
}

# Timing after the rounds
foreach corner {ss ff} {
  puts "Corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $layout_dir/reports/7_eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $layout_dir/reports/7_eco_hold_$corner.rpt
}
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/7_eco_electrical.rpt

# Checkpoint
write_db $layout_dir/7_eco.odb
