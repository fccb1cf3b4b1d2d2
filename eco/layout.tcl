# Revision 03 ECO on release 2.0's final layout: spare gates rewired, metal only

source [file dirname [info script]]/../flow/settings.tcl
set eco_route_options {}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
foreach command {wiring_fault_count route_marker_check} {
  if {[info procs $command] eq ""} {
    error "ECO: the layout tool gives no $command (ECO_HOOKS)"
  }
}

proc marker_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set_thread_count $threads
read_physical_libraries
set base_dir [setting_from_env BASE_LAYOUT_DIR build/layout]

# The session starts from the DEF, since the held nets below are made special, and the
# router crashed on that from the .odb.
read_def $base_dir/final.def
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# Wiring faults, router markers and antenna nets of the base, which the ECO may not add to. The
# DEF's L outline makes the notch an obstruction, so the base already has 268 markers of pins
# on the notch's edge against it.
set base_wiring_faults [wiring_fault_count]
route_marker_check $layout_dir/reports/base_drc.rpt
set base_antenna_nets [check_antennas -report_file $layout_dir/reports/base_antenna.rpt]
set report [open $layout_dir/reports/base_checks.txt w]
puts $report "wiring $base_wiring_faults"
puts $report "markers [marker_count $layout_dir/reports/base_drc.rpt]"
puts $report "antenna $base_antenna_nets"
close $report

# Lookups
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc expect_master {name pattern} {
  set master [[[instance $name] getMaster] getName]
  if {![string match $pattern $master]} {
    error "ECO: $name is $master, expected $pattern"
  }
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "ECO: no net $name in the base"
  }
  return $found
}

proc expect_driver {net_name inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {[$iterm getNet] ne [net $net_name]} {
    error "ECO: $net_name is not driven by $inst_name/$pin"
  }
}

# Netlist edits
# Nets whose pins change are routed again. A spare input leaves its tie net, which is then
# routed again without it, and a spare output drives a new net eco_NAME.
set touched [dict create]
set used [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc use_spare {spare function inputs output} {
  if {![string match spare_registers_* $spare] && ![string match spare_frame_control_* $spare]} {
    error "ECO: $spare is not a spare of the register block or frame control"
  }
  set inst [instance $spare]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie_*_low [$tie getName]]} {
      error "ECO: $spare/$pin is not on a spare tie net"
    }
    touch $tie
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  lassign $output pin name
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO: $spare/$pin is already connected"
  }
  set net [odb::dbNet_create $::block eco_$name]
  $iterm connect $net
  touch $net
  dict set ::used $spare $function
  return $net
}

proc move_load {name pin net} {
  set iterm [[instance $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Base nets
# Names from release 2.0's netlist, each checked against its driver. u_regs._0369_ gives COMMIT's
# inverted busy, the XNOR of the synchronized acknowledge's QN and the request toggle's, and the
# reset of the register side of the configuration crossing is read at the buffer that serves the
# acknowledge synchronizer.
set sync_stage2 {u_config_cdc.u_sync_acknowledge.sync_stage2$_DFF_P_}
expect_master $sync_stage2 DFFHQNx1*
set busy_n [net u_regs._0045_]
expect_driver u_regs._0045_ u_regs._0369_ Y
expect_master u_regs._0369_ XNOR2*
if {[pin_net u_regs._0369_ A] ne [pin_net $sync_stage2 QN]} {
  error "ECO: u_regs._0369_ does not read the synchronized acknowledge"
}
if {[[pin_net u_regs._0369_ B] getName] ne "net91204"} {
  error "ECO: u_regs._0369_ does not read the request toggle's buffer net91204"
}
expect_driver net91204 load_slew91220 Y
if {[[pin_net load_slew91220 A] getName] ne [[pin_net {u_config_cdc.request_toggle$_DFFE_PP_} QN] getName]} {
  error "ECO: net91204 is not the request toggle's QN"
}
set crossing_reset [pin_net {u_config_cdc.u_sync_acknowledge._04_} B]
expect_driver [$crossing_reset getName] load_slew94143 Y

# Staging clock gate, and the hold term of staged_ctrl[2]: D = write & wdata & !rst | Q & keep.
# _0213_ is keep, and _0214_ its inverse, the CTRL write.
set staging_gate u_regs.u_clock_gate.u_icg
expect_master $staging_gate ICG*
set staging_enable [pin_net $staging_gate ENA]
expect_driver [$staging_enable getName] u_regs.u_clock_gate._02_ Y
set restart_flop {u_regs.staged_ctrl\[2\]$_DFFE_PP_}
set restart_mux u_regs._0541_
expect_master $restart_mux AO32*
expect_driver [[pin_net $restart_flop D] getName] $restart_mux Y
set keep [pin_net $restart_mux B2]
set ctrl_write [pin_net u_regs._0538_ Y]
expect_driver [$keep getName] u_regs._0537_ Y
if {[[pin_net u_regs._0538_ A] getName] ne [$keep getName]} {
  error "ECO: u_regs._0538_ does not invert the keep term of staged_ctrl\[2\]"
}

# Read data bit 0. u_regs._0385_ (AND5) gives the inverted bit 0 of the read value, which is 0 at
# address 0x000 (ID) in revision 02. At that address u_regs._0018_ (the upper address bits all
# 0) is high and u_regs._0017_ is low. All stand beside the register block's cluster, while
# the decode's other copies run far off, on M5 and M6 or from the west pins.
set read_bit0 u_regs._0385_
expect_master $read_bit0 AND5*
set rdata0_flop {u_regs.reg_rdata\[0\]$_SDFF_PP0_}
expect_driver [[pin_net $rdata0_flop D] getName] u_regs._0386_ Y
if {[[pin_net u_regs._0386_ B] getName] ne [[pin_net $read_bit0 Y] getName]} {
  error "ECO: u_regs._0386_ does not read $read_bit0"
}
set read_term [pin_net $read_bit0 E]
set address_high_zero [net u_regs._0018_]
set address_low [net u_regs._0017_]
expect_driver u_regs._0018_ u_regs._0342_ Y
expect_master u_regs._0342_ INV*
expect_driver u_regs._0017_ u_regs._0341_ Y
if {[[pin_net u_regs._0391_ B] getName] ne "u_regs._0017_"} {
  error "ECO: u_regs._0391_ does not read u_regs._0017_"
}

# Clock of the new register: the leaf of the acknowledge synchronizer's second stage, so that
# the short path from it sees little skew
set leaf_clock [pin_net $sync_stage2 CLK]
if {![string match clknet_leaf_*_reg_clk [$leaf_clock getName]]} {
  error "ECO: $sync_stage2 is clocked by [$leaf_clock getName], not a reg_clk leaf"
}

# Copy acknowledge
# busy_seen follows COMMIT's busy and clears with the crossing's reset. copy_acknowledged is
# high when busy has just fallen, masked while that reset is asserted.
set seen_next [use_spare spare_registers_nor2x1_0 "busy_seen reset term" \
  [list A $busy_n B $crossing_reset] {Y busy_seen_next}]
set seen_n [use_spare spare_registers_sdfhx1_2 "busy_seen register" \
  [list D $seen_next CLK $leaf_clock] {QN busy_seen_n}]
set seen_live [use_spare spare_registers_nor2x1_3 "busy_seen out of reset" \
  [list A $seen_n B $crossing_reset] {Y busy_seen_live}]
set copy_acknowledged [use_spare spare_registers_and2x2_0 copy_acknowledged \
  [list A $seen_live B $busy_n] {Y copy_acknowledged}]

# TRACK_RESTART clear
# The staging clock also runs in the cycle of the clear, and the keep term of staged_ctrl[2]
# drops then, so the bit loads 0 unless a CTRL write completes in that cycle.
set enable [use_spare spare_registers_or2x2_1 "staging clock enable" \
  [list A $staging_enable B $copy_acknowledged] {Y staging_enable}]
move_load $staging_gate ENA $enable
set keep_new [use_spare spare_registers_nor2x1_4 "TRACK_RESTART keep term" \
  [list A $ctrl_write B $copy_acknowledged] {Y restart_keep}]
move_load $restart_mux B2 $keep_new

# ID revision 03
# One input of the AND5 drops at address 0x000, so bit 0 of a read there is 1 and ID reads
# 0x4650_4E03.
set address_low_zero [use_spare spare_registers_nor2x1_2 "ID address decode, low bits (B stays tied)" \
  [list A $address_low] {Y id_low_zero}]
set id_miss [use_spare spare_registers_aoi22x1_3 "ID address decode (B1 and B2 stay tied)" \
  [list A1 $address_high_zero A2 $address_low_zero] {Y id_miss}]
set read_term_new [use_spare spare_registers_and2x2_5 "ID bit 0" \
  [list A $read_term B $id_miss] {Y id_read_term}]
move_load $read_bit0 E $read_term_new

puts "ECO: [dict size $used] spare cells used, [dict size $touched] nets change pins"
set report [open $layout_dir/reports/eco_spares.txt w]
dict for {spare function} $used {
  puts $report "$spare\t[[[instance $spare] getMaster] getName]\t$function"
}
close $report
set report [open $layout_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report

# Patched netlist
# The changed nets lose their wires, and the DEF of the edited netlist keeps every other
# wire as the base has it. The routes made below are spliced into it.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $layout_dir/eco_netlist.def

# Held nets
# The router moves neighbours of the nets it routes, whatever their wire type, so every net
# that the ECO leaves alone becomes special for this session, with its shapes as special
# wires. Only the changed nets are then routed, on M2 to M4.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::new_dbShape]
  $itr begin $wire
  set count 0
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "ECO: $held nets held with $shapes shapes"

# Routing of the changed nets
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $layout_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1 {*}$eco_route_options
write_def $layout_dir/eco_routed.def
