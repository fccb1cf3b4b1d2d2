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
global_connect
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Checkpoint
write_db $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
