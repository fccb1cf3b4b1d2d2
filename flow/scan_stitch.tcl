# Scan stitching by location and the scan enable tree, on a globally placed design

set block [ord::get_db_block]
set db [ord::get_db]

# Clock root of a pin, traced back through clock buffers, inverters and gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders instances in a serpentine over horizontal bands, so that neighbours in the list
# are neighbours on the die.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Splits a list into count runs whose lengths differ by at most one.
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Removes a net that drives nothing, with the cells that only drove it, back to the tie
# cells. The RTL ties scan_out low, so each port leaves such a cone behind.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set other_outputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        incr other_outputs
      }
    }
    if {$other_outputs == 0} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Scan flops by clock domain
# Spare flops are dont_touch and stay off the chains until an ECO uses them.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match ${scan_twin_prefix}* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "Scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
  }
}

# Chains per domain
# The constraints give each scan port its chain's clock, so the count of chains in each
# domain is fixed in the settings and checked against the flops found here.
set chains [dict create {*}$scan_chains_by_clock]
if {[lsort [dict keys $chains]] ne [lsort [dict keys $domains]]} {
  error "Scan chains are set for [dict keys $chains], and scan flops are clocked by [dict keys $domains]"
}
set given 0
dict for {root count} $chains {
  incr given $count
}
if {$given != $scan_chain_count} {
  error "Scan chains by clock add up to $given, not $scan_chain_count"
}

# Chain order
# A domain's flops are cut into vertical stripes of equal count, one per chain, and each
# stripe is walked as a serpentine. Chains are numbered from the largest domain down.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set chain_lists {}
set by_size {}
dict for {root insts} $domains {
  lappend by_size [list [llength $insts] $root]
}
foreach item [lsort -integer -decreasing -index 0 $by_size] {
  set root [lindex $item 1]
  set by_x {}
  foreach inst [dict get $domains $root] {
    lappend by_x [list [lindex [inst_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $by_x] {
    lappend sorted [lindex $item 1]
  }
  foreach stripe [split_even $sorted [dict get $chains $root]] {
    lappend chain_lists [list $root [serpentine $stripe $band]]
  }
}

# Stitching
# SI of the first flop takes scan_in, each further SI the QN of the flop before it, and
# scan_out is moved from its tie net to the QN of the last flop.
set chain 0
foreach entry $chain_lists {
  lassign $entry root insts
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
  puts [format "Scan chain %2d: %-10s %5d flops" $chain $root [llength $insts]]
  incr chain
}

# Scan enable tree
# Loads are gathered in serpentine runs of at most scan_fanout, each run gets a buffer at
# its centre, and the buffers are gathered the same way until the port drives few enough.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
set level 0
set buffer_count 0
while {[llength $loads] > $scan_fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    set row [expr {$y / ($band * ($level + 1))}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $iterm]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set next_loads {}
  set runs [expr {([llength $ordered] + $scan_fanout - 1) / $scan_fanout}]
  set index 0
  foreach run [split_even $ordered $runs] {
    set name "scan_en_buf_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $run {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    lappend next_loads [$buffer findITerm A]
    incr index
    incr buffer_count
  }
  foreach iterm $next_loads {
    $iterm connect $scan_enable
  }
  set loads $next_loads
  incr level
}
global_connect
puts "Scan enable tree: $buffer_count buffers in $level levels"
