# Layout settings of fpn_corrector, by stage of the flow

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths
set design fpn_corrector
set platform_dir [setting_from_env PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
set layout_dir [setting_from_env LAYOUT_DIR build/layout]
set netlist [setting_from_env NETLIST build/synth/fpn_corrector.v]
set sdc_file [setting_from_env SDC_FILE constraints/func.sdc]
set kit_dir [setting_from_env KIT_DIR build/kit]
set threads 4

# Libraries
set vt_flavors {L R SL}
set lib_families {AO INVBUF OA SEQ SIMPLE}
set lib_corner SS
set macro_masters {fakeram_256x64 fakeram_256x128}
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Floorplan
# The die width was sized for a utilization of 52% at release 2.0's freeze and is held since.
# The height follows the band of rows below the bank columns, which sets the utilization at
# each freeze (60 rows for release 4.0's smaller netlist).
set frozen_die_width 245.376
set die_margin 2.16
set bank_master fakeram_256x64
set bank_index_pattern {bank[^0-9/]*([0-9]+)}
set tracker_master fakeram_256x128
set tracker_index_pattern {tracker[^0-9/]*([0-9]+)}
set bank_band_rows 60
set bank_gap 0.096
set macro_halo 1.08
set min_row_width 14.0
set macro_grid 0.432
set m4_pitch 0.048

# Pins
set pin_layer_hor M4
set pin_layer_ver M5
set pin_corner_keepout 4.32

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.300
set m8_strap_width 1.6
set m8_strap_pitch 10.8
set m8_strap_offset 5.4
set m9_strap_width 1.6
set m9_strap_pitch 21.6
set m9_strap_offset 5.4
set cut_pitch_m6_m7 0.078

# The M5 to M8 via stacks keep to eight cut rows, which the deck's M6 width limit allows,
# so the M8 straps stand at half the M9 pitch to keep each rail's drop under 2%.
set stack_rows 8
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Spare gates
# One cluster beside each pair of lanes and each control unit, for metal-only ECOs. A
# cluster goes to the centroid of the standard cells whose names match its pattern, as
# global placement left them. The database keeps the backslashes of escaped brackets.
# The mix covers a control or status fix, 4.8 um2 a cluster. It was halved from 9.6 um2 when
# the frame numbers of the map blocks took the placement start over the 52.4% top of the
# utilization window inside the locked outline.
set spare_clusters {
  lanes_0_1 {^slice\\?\[[01]\\?\][./]u_slice[./]u_lane[./]}
  lanes_2_3 {^slice\\?\[[23]\\?\][./]u_slice[./]u_lane[./]}
  lanes_4_5 {^slice\\?\[[45]\\?\][./]u_slice[./]u_lane[./]}
  lanes_6_7 {^slice\\?\[[67]\\?\][./]u_slice[./]u_lane[./]}
  frame_control {^u_frame_ctrl[./]}
  registers {^u_regs[./]}
  map_store {^u_store[./]}
  map_fill {^u_fill[./]}
  tracker_0 {^u_tracker0[./]}
  tracker_1 {^u_tracker1[./]}
  dark_scale {^u_scale[./]}
}
set spare_mix {
  NAND2x1 6 NOR2x1 6 INVx2 4 AND2x2 3 OR2x2 3 AO21x1 3 OR4x1 3 AO221x1 2 AOI22x1 2
  XOR2x1 2 BUFx2 4 HB1xp67 4 SDFHx1 2 TIEHIx1 1
}
set spare_vt R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10
set spare_row_width 8.64

# Scan
set scan_chain_count 16
# Chains by shift clock, as the mode constraints time the scan ports: the core domain's
# 13,129 flops in 13 chains of about 1,010 and the fabric domain's 1,048 in two of 524.
set scan_chains_by_clock {core_clk 13 fabric_clk 2 reg_clk 1}
set scan_balance_limit 0.10
set scan_keep_patterns {u_rst_* *sync_stage*}
set scan_flop_pattern DFFHQNx*
set scan_twin_prefix SDFH
set scan_band_height 10.8
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# Scan order by clock leaf
# Chains are ordered leaf by leaf behind the tree, so that most hops join two flops of one leaf
# and need no hold cells. With the setup repair kept to failing paths, hold cells fell from
# 5,737 to 2,320 and setup at SS kept its slack (run record Scan order by clock leaf).
set scan_order_by_leaf 1

# Placement
set place_density 0.62
set place_seed 1

# Hold repair after the tree and on the global routes (ps)
# Behind the tree, hold cells can still be placed freely and sized from HB1 to HB4 in one
# step, so most of the ECO round's margin is repaired there already. With 13 ps in the ECO
# round, 5 ps here left it 2,037 cells to add on the routed layout, and 12 ps left it 369.
set hold_margin 12

# Hold cells
# The kit's delay cells give more delay for less area and leakage than BUFx2 and BUFx4.
# Their outputs are weak, so they are freed for hold repair alone and never picked for
# slew repair or sizing. RVT gives the most delay for the least leakage.
set hold_cells {HB*xp67_ASAP7_75t_R}

# Hold repair keeps this much setup slack (ps). Below it, hold cells move past the fork onto
# the branches that need them, rather than onto a stem shared with a late path such as
# pix_in_valid into the slice clock gates. At 60 ps the ECO round still put an HB1 on that
# stem, which took the gate's path from 104 to 62 ps. 100 ps cost 23 more hold cells.
set hold_setup_margin 100

# Tool hooks
# The make include may name a Tcl file (LAYOUT_HOOKS) with options of the layout tool beyond
# OpenROAD's, so the scripts still run unchanged without it.
set hold_repair_options {}
set setup_repair_options {}

# Layer range of single nets, for every router after the call. OpenROAD's set_routing_layers
# -clock bounds only the global routes of clock nets, and the detailed router may leave their
# guides for a lower layer where that saves vias. Without a hook this asks nothing and returns
# 0, and the clock layer check judges the result.
proc keep_net_layers {layers nets} {
  return 0
}

# Names of the nets that carry the tree stage's clock_trunk rule
proc clock_trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# The second pass repairs ends that the first left under the margin because their path has
# less setup slack than hold_setup_margin everywhere. Hold repair weighs the setup slack of a
# driver over all its loads, so a scan hop off a register that also starts a late path can
# end up there.
proc repair_hold {margin} {
  global hold_cells hold_setup_margin hold_repair_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin {*}$hold_repair_options
  if {[worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  }
  set_dont_use $hold_cells
}

# Electrical repair
# Margins are percent of each limit kept in hand, each the largest gap measured between
# that stage's slew estimate and sign-off's extraction on release 1.0, plus 2 ps (run
# record Slew margin of each stage). The ECO round's margin is the widest, because its
# hold repair shrinks drivers whose nets it then times on estimated wires.
set slew_margin_placed 18
set slew_margin_global 16
set slew_margin_routed 19
# The ECO's last slew repair reads its own extraction, whose gap to sign-off's was at most
# 4.5 ps on short nets, so 17% (66.4 ps) is kept in hand. Long runs on M6 and M7 read a wider
# gap, and a wider margin for every net slowed setup (27% cost 34 ps at SS), so the ECO sizes
# their drivers in a step of its own.
set slew_margin_extracted 17
set cap_margin 10

# Constraints
# The flow reads the functional constraints with scan_en and test_mode left free, so one
# set of repairs closes both modes. Under case analysis, repair would leave the scan enable
# tree and the test_mode net unbuffered, the timer would read their slews at half what
# sign-off reads, and the reset ports' paths through the test-mode bypass would go untimed.
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Libraries of one kit corner, tightened copies where the kit step has made them
# The SRAMs have a typical view only, which serves every corner.
proc liberty_files {kit_corner} {
  global platform_dir kit_dir vt_flavors lib_families macro_masters
  set files {}
  foreach vt $vt_flavors {
    foreach family $lib_families {
      set pattern asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_*.lib*
      set found [glob -nocomplain $kit_dir/$pattern]
      if {$found eq ""} {
        set found [glob $platform_dir/lib/NLDM/$pattern]
      }
      lappend files [lindex [lsort $found] 0]
    }
  }
  foreach master $macro_masters {
    set found [glob -nocomplain $kit_dir/$master.lib*]
    if {$found eq ""} {
      set found [glob $platform_dir/lib/NLDM/$master.lib]
    }
    lappend files [lindex $found 0]
  }
  return $files
}

proc read_physical_libraries {} {
  global platform_dir vt_flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# One corner, lib_corner, without a timer corner
proc read_libraries {} {
  global lib_corner
  read_physical_libraries
  foreach file [liberty_files $lib_corner] {
    read_liberty $file
  }
}

# Several corners, as pairs of timer corner and kit corner, defined beforehand with
# define_corners. The default serves the stages that repair or report hold.
proc read_corner_libraries {{corners {ss SS ff FF}}} {
  read_physical_libraries
  foreach {corner kit_corner} $corners {
    foreach file [liberty_files $kit_corner] {
      read_liberty -corner $corner $file
    }
  }
}
