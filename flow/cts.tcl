# Clock tree stage, with the timing repair behind the tree

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Libraries at the slow and the fast corner
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded together.
define_corners ss ff
read_corner_libraries

read_db $layout_dir/4_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Clock routing layers
# Nets between the clock roots and the leaf buffers are routed on M6 and M7 alone.
# Leaf nets are signal nets to the router and take M2 to M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7

# Clock wire estimates
# The tree is sized with the RC of M4 and M5, where the leaves run, because the
# slew at the register pins binds. The trunks on M6 and M7 have less resistance.
set_wire_rc -clock -layers {M4 M5}

# Clock nets below a net, each with its kind: trunk where every load passes the clock
# on, leaf where a load is a register, an SRAM or a gate that is not passed. Clock gates
# are passed only when through_gates is set, and then count as a passing load only where
# their own output net is a trunk. A gate that clocks registers directly is a leaf sink.
proc clock_subtree {net through_gates} {
  set found [dict create]
  clock_net_kind $net $through_gates found
  return $found
}

proc clock_net_kind {net through_gates found_name} {
  upvar $found_name found
  set kind trunk
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set is_gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {[string match BUF* $master] || ($is_gate && $through_gates)} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [clock_net_kind [$output getNet] $through_gates found]
          if {$is_gate && $below ne "trunk"} {
            set kind leaf
          }
        }
      }
    } else {
      set kind leaf
    }
  }
  dict set found $net $kind
  return $kind
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the registers, which costs hold buffers on every SRAM input. Their clock pins are
# taken off before the tree is built and put on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_slew 40
set clock_max_skew 40
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# SRAMs onto the register tree
# Each SRAM gets a strong buffer of its own, fed from the leaf net whose register or gate
# lies nearest to its clock pin and set beside that sink. The leaf's wire then grows by a short branch,
# and the rest of the way to the SRAM is driven by the new buffer. Set beside the leaf's
# driver instead, one bank's buffer drove 64 um of wire and its clock pin saw 61 ps at SS.
# The SRAM is clocked one buffer after the registers of that leaf, which only helps hold
# at its inputs. Only leaves that its own clock reaches through buffers count, so an SRAM
# never lands behind a clock gate. Leaves that feed only clock gates count, because with
# most registers gated they are often the nearest, and another SRAM's own net does not.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_nets {}
set dbu [$block getDbUnitsPerMicron]
foreach {iterm net} $sram_clocks {
  lassign [iterm_location $iterm] x y
  set feed $net
  set place [list $x $y]
  set best_distance -1
  dict for {candidate kind} [clock_subtree $net 0] {
    if {$kind ne "leaf" || [lsearch -exact $sram_clock_nets [$candidate getName]] >= 0} {
      continue
    }
    foreach sink [$candidate getITerms] {
      if {![$sink isInputSignal] || [string match BUF* [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_location $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set feed $candidate
        set place [list $sink_x $sink_y]
        set best_distance $distance
      }
    }
  }
  $iterm connect $feed
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -location [lmap value $place {expr {$value / double($dbu)}}] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  lappend sram_clock_nets [[$iterm getNet] getName]
  puts [format "SRAM clock %s fed from %s, %.1f um away" $name [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# Trunk rule
# Trunks get double spacing on M6 and M7, which keeps the corner buses off their
# sides. A wider trunk would only be tapered back, because the kit's cuts must be
# as wide as the metal they land on.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_count 0
foreach clock_port {core_clk fabric_clk reg_clk} {
  dict for {net kind} [clock_subtree [[$block findBTerm $clock_port] getNet] 1] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_count
    }
  }
}
puts "Clock trunk rule on $trunk_count nets"

# Scan order by clock leaf
if {$scan_order_by_leaf} {
  source [file dirname [info script]]/scan_order.tcl
}

# Timing repair behind the tree
# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_placed -cap_margin $cap_margin

# Hold is repaired at both corners at once, on the scan chains too.
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
repair_hold $hold_margin
detailed_placement
check_placement

# Reports
file mkdir $layout_dir/reports
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/5_cts_electrical.rpt

# Checkpoint
write_db $layout_dir/5_cts.odb
write_def $layout_dir/5_cts.def
