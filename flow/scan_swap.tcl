# Scan flop swap: every functional flop takes its SDFH twin

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_libraries
read_db $layout_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The twin keeps D, CLK and QN, so only SE and SI are new. ASAP7 has no scan flop with a
# Q output, which is why the chains invert at every stage. Reset synchronizers and the
# two-flop synchronizers stay plain flops and off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $scan_flop_pattern $master_name]} {
    continue
  }
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }
  regsub {^DFFHQN} $master_name $scan_twin_prefix twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "No scan twin $twin_name for [$inst getName]"
  }

  # The database refuses a master with more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer and spare flops kept"

# Clock gate test inputs
# Synthesis ties the test input of each gate that it infers low. On the scan enable, the
# gate stays open while the chains shift. A tie cell left with no load is removed.
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_input [$inst findITerm SE]
  set net [$test_input getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_input disconnect
  $test_input connect $scan_enable
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
  }
  incr rewired
}
set removed_ties 0
dict for {name net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "Clock gate test net $name is driven by [[$driver getMaster] getName]"
      }
      odb::dbInst_destroy $driver
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}
global_connect
puts "Clock gates: $rewired test inputs put on the scan enable, $removed_ties tie cells removed"

# Checkpoint
write_db $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
