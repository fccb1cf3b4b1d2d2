# Scan chains ordered by clock leaf, behind the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_has_loads {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Driver of a net behind any buffers and inverters, with the nets passed on the way, nearest first
proc scan_source {net} {
  set nets {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver] || ![is_buffer [$driver getInst]]} {
      return [list $driver $nets]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $nets]
}

# One chain as its flops from scan_in to scan_out, the net that the scan_in port buffer drives
# and the input of the scan_out port buffer. Chains are walked back from scan_out, since every
# net has one driver.
proc scan_chain {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set tail $port
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && ![is_port $driver] && [is_buffer [$driver getInst]]} {
    set tail [[$driver getInst] findITerm A]
  }
  set flops {}
  set net $port_net
  while {1} {
    lassign [scan_source $net] driver nets
    if {$driver eq "NULL"} {
      error "Scan chain $chain is cut [llength $flops] flops before scan_out\[$chain\]"
    }
    if {[is_port $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "Scan chain $chain starts at [$driver getName]"
      }
      set head [lindex $nets [expr {[llength $nets] > 1 ? [llength $nets] - 2 : 0}]]
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] ne "QN" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "Scan chain $chain reaches [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[llength $flops] > 100000} {
      error "Scan chain $chain loops"
    }
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  }
  return [list [lreverse $flops] $head $tail]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Hops within a leaf and centre-to-centre length of a chain (um)
proc chain_figures {flops dbu} {
  set same 0
  set length 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [inst_centre $flop] x y
    if {$previous ne ""} {
      lassign $previous previous_leaf previous_x previous_y
      if {$leaf eq $previous_leaf} {
        incr same
      }
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $leaf $x $y]
  }
  return [list $same [expr {$length / double($dbu)}]]
}

# Chains as stitched, by clock domain
set chains {}
set domains [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [scan_chain $block $chain] flops head tail
  set root [clock_port [[lindex $flops 0] findITerm CLK]]
  foreach flop $flops {
    if {[clock_port [$flop findITerm CLK]] ne $root} {
      error "Scan chain $chain holds [$flop getName], which is not clocked by $root"
    }
  }
  lappend chains [list $flops $head $tail]
  dict lappend domains $root $chain
}
set chained 0
foreach entry $chains {
  incr chained [llength [lindex $entry 0]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match ${scan_twin_prefix}* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "The scan chains hold $chained of $scan_flops scan flops"
}
dict for {root indexes} $domains {
  if {[llength $indexes] != [dict get $scan_chains_by_clock $root]} {
    error "Clock $root has [llength $indexes] scan chains, and the settings give [dict get $scan_chains_by_clock $root]"
  }
}

# Order within each domain
# Leaves are visited in a serpentine over their centroids, in bands of scan_band_height. Inside
# a leaf, each next flop is the nearest one left, from where the chain last stood.
set band [expr {round($scan_band_height * $dbu)}]
set plan [dict create]
dict for {root indexes} $domains {
  set leaves [dict create]
  foreach chain $indexes {
    foreach flop [lindex $chains $chain 0] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set row [expr {$sum_y / [llength $flops] / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $leaf]
  }
  set ordered {}
  set position ""
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set left {}
    foreach flop [dict get $leaves [lindex $item 2]] {
      lappend left [list $flop {*}[inst_centre $flop]]
    }
    if {$position eq ""} {
      set position [lrange [lindex [lsort -integer -index 1 $left] [expr {[lindex $item 1] % 2 ? "end" : 0}]] 1 2]
    }
    while {[llength $left] > 0} {
      lassign $position x y
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      lappend ordered [lindex $entry 0]
      set position [lrange $entry 1 2]
      set left [lreplace $left $best $best]
    }
  }
  foreach chain $indexes run [split_even $ordered [llength $indexes]] {
    dict set plan $chain $run
  }
  puts [format "Scan order: %-10s %5d flops on %4d leaf nets in %d chains" $root [llength $ordered] \
    [dict size $leaves] [llength $indexes]]
}

# Restitching
# Every SI and scan_out port buffer comes off its net first, then each chain is joined again
# from the net of its own scan_in port buffer to its own scan_out port buffer.
set old_nets {}
foreach entry $chains {
  lassign $entry flops head tail
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}
dict for {chain flops} $plan {
  lassign [lindex $chains $chain] old_flops head tail
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  $tail connect $previous
}

# Buffers of the old order
# Repair at placement buffered scan hops and the port paths. Each buffer left driving nothing
# goes, with its net, back to the first net that still has a load.
set dropped_buffers 0
set dropped_nets 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![net_has_loads $net]} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ([is_port $driver] || ![is_buffer [$driver getInst]])} {
      error "Net [$net getName] drives nothing after the scan order"
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr dropped_buffers
    }
    odb::dbNet_destroy $net
    incr dropped_nets
    set net $next
  }
}
puts "Scan order: removed $dropped_buffers buffers that drove the old order alone"
puts "Scan order: $dropped_nets nets left without loads taken out"

# Check
# Each chain is walked again and must hold exactly the planned flops in order, with chain
# lengths of a domain at most one apart.
set hops 0
set same_before 0
set same_after 0
set length_before 0.0
set length_after 0.0
dict for {root indexes} $domains {
  set lengths {}
  foreach chain $indexes {
    lassign [scan_chain $block $chain] flops
    set planned [dict get $plan $chain]
    if {[llength $flops] != [llength $planned] || [lmap flop $flops {$flop getName}] ne [lmap flop $planned {$flop getName}]} {
      error "Scan chain $chain does not hold its planned [llength $planned] flops after the scan order"
    }
    lappend lengths [llength $flops]
    lassign [chain_figures [lindex $chains $chain 0] $dbu] same length
    incr same_before $same
    set length_before [expr {$length_before + $length}]
    lassign [chain_figures $flops $dbu] same length
    incr same_after $same
    set length_after [expr {$length_after + $length}]
    incr hops [expr {[llength $flops] - 1}]
    puts [format "Scan chain %2d: %-10s %5d flops, %5d hops within a leaf, %7.1f um" $chain $root \
      [llength $flops] $same $length]
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "Scan chains of $root are $lengths flops long after the scan order"
  }
}
puts [format "Scan order: %d of %d hops within a leaf (%d before), hop length %.1f um (%.1f um before)" \
  $same_after $hops $same_before $length_after $length_before]
