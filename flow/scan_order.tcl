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

# Where a chain meets its port: the port buffer, or the port itself when it has none
proc object_centre {object} {
  if {[is_port $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_centre [$object getInst]]
}

proc chain_ends {head tail} {
  return [list [object_centre [net_driver $head]] [object_centre $tail]]
}

# Flops as {flop x y leaf}, each next one the nearest left from position
proc nearest_walk {entries position} {
  set walk {}
  while {[llength $entries] > 0} {
    lassign $position x y
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend walk $entry
    set position [lrange $entry 1 2]
    set entries [lreplace $entries $best $best]
  }
  return [list $walk $position]
}

# Cost of a hop, from a place {x y leaf} or a port's {x y} to another. Each unit beyond the
# limit counts five times. A hop across leaves whose capture leaf is clocked later than its
# launch leaf adds skew_cost for each ps, because such a hop is the one that needs hold cells.
proc pair_cost {from to limit} {
  global leaf_arrival skew_cost
  lassign $from ax ay from_leaf
  lassign $to bx by to_leaf
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  set cost [expr {$length > $limit ? 5 * $length - 4 * $limit : $length}]
  if {$skew_cost > 0 && $from_leaf ne "" && $to_leaf ne "" && $from_leaf ne $to_leaf} {
    set late [expr {[dict get $leaf_arrival $to_leaf] - [dict get $leaf_arrival $from_leaf]}]
    if {$late > 0} {
      set cost [expr {$cost + $late * $skew_cost}]
    }
  }
  return $cost
}

# The same between two places of a chain, where index -1 is the scan_in side and the chain's
# length the scan_out side
proc hop_cost {walk from to start end limit} {
  set count [llength $walk]
  set a [expr {$from < 0 ? $start : $from >= $count ? $end : [lrange [lindex $walk $from] 1 3]}]
  set b [expr {$to < 0 ? $start : $to >= $count ? $end : [lrange [lindex $walk $to] 1 3]}]
  return [pair_cost $a $b $limit]
}

proc leaf_runs {walk} {
  set runs {}
  set first 0
  set count [llength $walk]
  for {set index 1} {$index <= $count} {incr index} {
    if {$index == $count || [lindex $walk $index 3] ne [lindex $walk $first 3]} {
      lappend runs [list $first [expr {$index - 1}]]
      set first $index
    }
  }
  return $runs
}

proc reverse_range {walk first last} {
  return [lreplace $walk $first $last {*}[lreverse [lrange $walk $first $last]]]
}

# Shorter hops by three moves that keep every leaf in one run, so the hops within a leaf stay
# as they are: a part of a leaf's run turned round, one flop moved inside its run, and up to
# eight whole runs turned round together.
proc polish_chain {walk start end limit} {
  for {set pass 0} {$pass < 6} {incr pass} {
    set improved 0

    foreach run [leaf_runs $walk] {
      lassign $run first last
      for {set i $first} {$i < $last} {incr i} {
        for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
          set old [expr {[hop_cost $walk [expr {$i - 1}] $i $start $end $limit] + [hop_cost $walk $j [expr {$j + 1}] $start $end $limit]}]
          set new [expr {[hop_cost $walk [expr {$i - 1}] $j $start $end $limit] + [hop_cost $walk $i [expr {$j + 1}] $start $end $limit]}]
          if {$new < $old} {
            set walk [reverse_range $walk $i $j]
            set improved 1
          }
        }
      }
    }

    foreach run [leaf_runs $walk] {
      lassign $run first last
      for {set i $first} {$i <= $last} {incr i} {
        set saved [expr {[hop_cost $walk [expr {$i - 1}] $i $start $end $limit] + [hop_cost $walk $i [expr {$i + 1}] $start $end $limit] - [hop_cost $walk [expr {$i - 1}] [expr {$i + 1}] $start $end $limit]}]
        set best ""
        for {set k [expr {$first - 1}]} {$k <= $last} {incr k} {
          if {$k == $i || $k == $i - 1} {
            continue
          }
          set added [expr {[hop_cost $walk $k $i $start $end $limit] + [hop_cost $walk $i [expr {$k + 1}] $start $end $limit] - [hop_cost $walk $k [expr {$k + 1}] $start $end $limit]}]
          if {$added < $saved && ($best eq "" || $added < [lindex $best 0])} {
            set best [list $added $k]
          }
        }
        if {$best ne ""} {
          set k [lindex $best 1]
          set entry [lindex $walk $i]
          set walk [lreplace $walk $i $i]
          if {$k > $i} {
            incr k -1
          }
          set walk [linsert $walk [expr {$k + 1}] $entry]
          set improved 1
        }
      }
    }

    set runs [leaf_runs $walk]
    for {set a 0} {$a < [llength $runs]} {incr a} {
      for {set b $a} {$b < [llength $runs] && $b < $a + 8} {incr b} {
        set i [lindex $runs $a 0]
        set j [lindex $runs $b 1]
        set old [expr {[hop_cost $walk [expr {$i - 1}] $i $start $end $limit] + [hop_cost $walk $j [expr {$j + 1}] $start $end $limit]}]
        set new [expr {[hop_cost $walk [expr {$i - 1}] $j $start $end $limit] + [hop_cost $walk $i [expr {$j + 1}] $start $end $limit]}]

        # Hops between the runs turn round too
        for {set r $a} {$r < $b} {incr r} {
          set k [lindex $runs $r 1]
          set first [lrange [lindex $walk $k] 1 3]
          set second [lrange [lindex $walk [expr {$k + 1}]] 1 3]
          set old [expr {$old + [pair_cost $first $second $limit]}]
          set new [expr {$new + [pair_cost $second $first $limit]}]
        }
        if {$new < $old} {
          set walk [reverse_range $walk $i $j]
          set runs [leaf_runs $walk]
          set improved 1
          break
        }
      }
    }

    if {!$improved} {
      break
    }
  }
  return $walk
}

# The clock net that feeds a leaf's buffer or gate
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_port $driver]} {
    return $net
  }
  foreach name {CLK A} {
    set iterm [[$driver getInst] findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

# Leaves of one leg of a loop, {key row leaf x y count} each, along x in the given direction
# (1 or -1). Leaves of one parent net go together, at their mean x, so that most hops across
# leaves join two leaves of one parent.
proc leg_order {items direction} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [parent_net [lindex $item 2]] $item
  }
  set keyed {}
  dict for {parent members} $groups {
    set sum 0
    set count 0
    foreach item $members {
      incr sum [expr {[lindex $item 3] * [lindex $item 5]}]
      incr count [lindex $item 5]
    }
    foreach item $members {
      lappend keyed [list [expr {$direction * ($sum / $count)}] [expr {$direction * [lindex $item 3]}] $item]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Hops across leaves whose capture leaf is clocked more than 2 ps after the launch leaf
proc later_hops {flops arrivals} {
  if {[dict size $arrivals] == 0} {
    return 0
  }
  set later 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set from [[$launch findITerm CLK] getNet]
    set to [[$capture findITerm CLK] getNet]
    if {$from ne $to && [dict get $arrivals $to] - [dict get $arrivals $from] > 2} {
      incr later
    }
  }
  return $later
}

# Port hops and hops over a length (um) of a chain, from its scan_in side to its scan_out side
proc long_hops {flops start end limit dbu} {
  set points [list $start]
  foreach flop $flops {
    lappend points [inst_centre $flop]
  }
  lappend points $end
  set over 0
  for {set index 1} {$index < [llength $points] - 2} {incr index} {
    lassign [lindex $points $index] ax ay
    lassign [lindex $points [expr {$index + 1}]] bx by
    if {abs($ax - $bx) + abs($ay - $by) > $limit * $dbu} {
      incr over
    }
  }
  set port 0
  foreach {from to} {0 1 end-1 end} {
    lassign [lindex $points $from] ax ay
    lassign [lindex $points $to] bx by
    incr port [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return [list $over [expr {$port / double($dbu)}]]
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

# Scan hops held short
# With scan_chain_loops set, the domain's leaves are cut by centroid height into one stripe of
# flops per chain, and the chain runs out along the lower half of its stripe and back along the
# upper half, so it starts and ends beside its ports. Without it, one serpentine runs over the
# whole domain and a chain can start 250 um from its scan_in port, where the tree stage then
# buffers the port's wire. With scan_hop_limit above 0, each chain is then polished so that few
# hops pass that length (um), which is about where a weak QN pin needs a slew buffer.
# Both stay off. With them on, the tree stage inserted 125 slew buffers instead of 206, but the
# final layout held 26 more hold cells and lost 2.2 ps of setup at SS, as the run record Scan
# hops held short (release 4.1 trial) shows. Set them to 1 and 10.0 to take the loops and polish.
set scan_chain_loops 0
set scan_hop_limit 0

# Clock arrival of each leaf
# The polish also weighs the clock skew of each hop across leaves, at scan_skew_weight um for
# each ps that the capture leaf is clocked after the launch leaf, by the early arrival of the
# leaf's first flop. Without clocks (the scan order test reads no libraries) it is left out.
set scan_skew_weight 3.0
set leaf_arrival [dict create]
set skew_cost 0
if {$scan_hop_limit > 0 && $scan_skew_weight > 0} {
  if {[llength [all_clocks]] == 0} {
    puts "Scan order: no clocks are defined, so the order leaves clock skew out"
  } else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach entry $chains {
      foreach flop [lindex $entry 0] {
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $leaf_arrival $leaf]} {
          set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_min_rise]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "Flop [$flop getName] has no clock arrival ($arrival)"
          }
          dict set leaf_arrival $leaf $arrival
        }
      }
    }
    set skew_cost [expr {$scan_skew_weight * $dbu}]
  }
}
set ends [dict create]
dict for {root indexes} $domains {
  foreach chain $indexes {
    lassign [lindex $chains $chain] flops head tail
    dict set ends $chain [chain_ends $head $tail]
  }
}

set plan [dict create]
dict for {root indexes} $domains {
  set leaves [dict create]
  foreach chain $indexes {
    foreach flop [lindex $chains $chain 0] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
  }
  set keyed {}
  set total 0
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $leaf $x $y [llength $flops]]
    incr total [llength $flops]
  }

  if {$scan_chain_loops} {
    # Stripes go to the chains in the order of their scan_in ports from the bottom up. Each
    # stripe starts on the side of the die nearer its chain's scan_in port.
    set by_port [lsort -integer -index 1 [lmap chain $indexes {list $chain [lindex [dict get $ends $chain] 0 1]}]]
    set stripes [lrepeat [llength $indexes] {}]
    set done 0
    foreach item [lsort -integer -index 4 $keyed] {
      set stripe [expr {min([llength $indexes] - 1, (2 * $done + [lindex $item 5]) * [llength $indexes] / (2 * $total))}]
      lset stripes $stripe [concat [lindex $stripes $stripe] [list $item]]
      incr done [lindex $item 5]
    }
    set ordered {}
    foreach stripe $stripes entry $by_port {
      set chain [lindex $entry 0]
      set position [lindex [dict get $ends $chain] 0]
      set count 0
      set sum_x 0
      foreach item $stripe {
        incr count [lindex $item 5]
        incr sum_x [expr {[lindex $item 3] * [lindex $item 5]}]
      }
      set outward [expr {[lindex $position 0] <= $sum_x / max($count, 1) ? 1 : -1}]
      set lower {}
      set upper {}
      set done 0
      foreach item [lsort -integer -index 4 $stripe] {
        if {2 * $done + [lindex $item 5] < $count} {
          lappend lower $item
        } else {
          lappend upper $item
        }
        incr done [lindex $item 5]
      }
      foreach item [concat [leg_order $lower $outward] [leg_order $upper [expr {-$outward}]]] {
        set entries [lmap flop [dict get $leaves [lindex $item 2]] {list $flop {*}[inst_centre $flop] [lindex $item 2]}]
        lassign [nearest_walk $entries $position] walk position
        lappend ordered {*}$walk
      }
    }
    set chain_order [lmap entry $by_port {lindex $entry 0}]
  } else {
    set ordered {}
    set position ""
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
      set entries [lmap flop [dict get $leaves [lindex $item 2]] {list $flop {*}[inst_centre $flop] [lindex $item 2]}]
      if {$position eq ""} {
        set position [lrange [lindex [lsort -integer -index 1 $entries] [expr {[lindex $item 1] % 2 ? "end" : 0}]] 1 2]
      }
      lassign [nearest_walk $entries $position] walk position
      lappend ordered {*}$walk
    }
    set chain_order $indexes
  }

  foreach chain $chain_order run [split_even $ordered [llength $indexes]] {
    if {$scan_hop_limit > 0} {
      lassign [dict get $ends $chain] start end
      set run [polish_chain $run $start $end [expr {round($scan_hop_limit * $dbu)}]]
    }
    dict set plan $chain [lmap entry $run {lindex $entry 0}]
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
set later_before 0
set later_after 0
set over_before 0
set over_after 0
set port_before 0.0
set port_after 0.0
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
    lassign [dict get $ends $chain] start end
    lassign [long_hops [lindex $chains $chain 0] $start $end 10.0 $dbu] over port
    incr over_before $over
    set port_before [expr {$port_before + $port}]
    lassign [long_hops $flops $start $end 10.0 $dbu] over port
    incr over_after $over
    set port_after [expr {$port_after + $port}]
    incr later_before [later_hops [lindex $chains $chain 0] $leaf_arrival]
    incr later_after [later_hops $flops $leaf_arrival]
    puts [format "Scan chain %2d: %-10s %5d flops, %5d hops within a leaf, %7.1f um" $chain $root \
      [llength $flops] $same $length]
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "Scan chains of $root are $lengths flops long after the scan order"
  }
}
puts [format "Scan order: %d of %d hops within a leaf (%d before), hop length %.1f um (%.1f um before)" \
  $same_after $hops $same_before $length_after $length_before]
puts [format "Scan order: %d hops over 10 um (%d before), port hops %.1f um (%.1f um before)" \
  $over_after $over_before $port_after $port_before]
if {$skew_cost > 0} {
  puts "Scan order: $later_after hops across leaves clocked over 2 ps later at capture ($later_before before)"
}
