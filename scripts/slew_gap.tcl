# Slew at every pin of one layout database, from one source of parasitics, at SS

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set db_file $::env(SLEW_GAP_DB)
set stage $::env(SLEW_GAP_STAGE)
set parasitics $::env(SLEW_GAP_PARASITICS)
set out_file $::env(SLEW_GAP_OUT)

if {![file exists $db_file]} {
  error "no database $db_file"
}
if {$stage ni {place cts global routed eco final}} {
  error "unknown stage $stage"
}
if {$parasitics ni {placement guides global_route} && ![file exists $parasitics]} {
  error "no parasitics file $parasitics"
}

# Libraries and design
# The placement stage timed ideal clocks, and every later stage the tree. The ECO round
# repairs hold at FF as well, so it needs both corners.
if {$stage eq "eco"} {
  define_corners ss ff
  read_corner_libraries
} else {
  define_corners ss
  read_corner_libraries {ss SS}
}
read_db $db_file
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# Layers and clock wires as the stage had them
if {$stage eq "place"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
}
if {$stage eq "cts"} {
  set_wire_rc -clock -layers {M4 M5}
}

# Parasitics
# A SPEF leaves the nets that it lacks as they were, so those are listed and left out.
set unannotated [dict create]
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  guides {
    # The global routes that the stage saved with its database
    estimate_parasitics -global_routing
  }
  global_route {
    set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
    set_global_routing_layer_adjustment M6-$max_routing_layer 0
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
      error "no annotation count after reading $parasitics"
    }
    set listed 0
    set in_list 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[string match "Found * unannotated drivers*" $line]} {
        set in_list 1
      } elseif {[string match "Found *" $line]} {
        set in_list 0
      } elseif {$in_list && $line ne ""} {
        dict set unannotated [string map {\\ {}} $line] 1
        incr listed
      }
    }
    if {$listed != $count} {
      error "read $listed of $count unannotated drivers"
    }
  }
}

# The stage's own worst setup slack, to hold against its log
report_worst_slack -max

# ECO round up to its slew repair
# The slews are then those that its slew repair reads, on the nets that the round changed
# as well. The hold margin comes from the ECO script itself, so that the two cannot part.
if {$stage eq "eco"} {
  set eco_file [file dirname [info script]]/../flow/eco.tcl
  set stream [open $eco_file]
  set eco_text [read $stream]
  close $stream
  if {![regexp {\nset eco_hold_margin (\S+)} $eco_text -> eco_hold_margin]} {
    error "no eco_hold_margin in $eco_file"
  }
  set_dont_use $dont_use
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "ECO round replayed with a hold margin of $eco_hold_margin"
}

# Pins
# A pin is on the clock network when a clock arrives at it. Slews are the worse of rise
# and fall, in ps.
proc pin_line {pin cell place net} {
  set clock [expr {[llength [get_property $pin clocks]] > 0}]
  set fields [list [get_full_name $pin] $cell $place $net [sta::pin_direction $pin] $clock [get_property $pin slew_max]]
  return [join $fields "\t"]
}

set_cmd_units -time ps
set out [open $out_file.partial w]
puts $out [join {pin cell place net direction clock slew} "\t"]
set rows 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_name [$inst cell]]
  set db_inst [sta::sta_to_db_inst $inst]
  set place [join [concat [$db_inst getLocation] [$db_inst getOrient]] ,]
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] ni {input output bidirect tristate}} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    puts $out [pin_line $pin $cell $place [get_full_name $net]]
    incr rows
  }
  $iterator finish
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_direction $pin] ni {input output bidirect tristate}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  puts $out [pin_line $pin port port [get_full_name $net]]
  incr rows
}
foreach driver [dict keys $unannotated] {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    error "no pin $driver, which the SPEF left out"
  }
  if {[$pin net] ne "NULL" || [$pin is_top_level_port]} {
    puts $out "unannotated\t$driver"
  }
}
puts $out "end\t$rows"
close $out
file rename -force $out_file.partial $out_file
puts "slew gap: $rows pins from $db_file with $parasitics"

# Long runs on M6 and M7
# The layers, the length and the wire walk are taken from the ECO script, so that this list
# and the ECO's long-run step cannot part. The ECO step first passes over nets whose pins lie
# within the length, so each net's pin box is written too.
if {[info exists ::env(SLEW_GAP_RUNS)]} {
  set runs_file $::env(SLEW_GAP_RUNS)
  set eco_file [file dirname [info script]]/../flow/eco.tcl
  set stream [open $eco_file]
  set eco_text [read $stream]
  close $stream
  foreach name {upper_layers upper_run_length} {
    if {![regexp "\nset $name \[^\n\]+" $eco_text line]} {
      error "no $name in $eco_file"
    }
    eval [string trim $line]
  }
  set start [string first "\nproc upper_run \{net\} \{\n" $eco_text]
  set end [string first "\n\}\n" $eco_text $start]
  if {$start < 0 || $end < 0} {
    error "no proc upper_run in $eco_file"
  }
  eval [string range $eco_text $start [expr {$end + 2}]]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $runs_file.partial w]
  puts $out [join [list layers $upper_layers length $upper_run_length] "\t"]
  puts $out [join {net upper pins} "\t"]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set run [upper_run $net]
    if {$run < $upper_run_length} {
      continue
    }
    set box [$net getTermBBox]
    puts $out [format "%s\t%.3f\t%.3f" [$net getName] $run [expr {double([$box dx] + [$box dy]) / $dbu}]]
    incr count
  }
  puts $out "end\t$count"
  close $out
  file rename -force $runs_file.partial $runs_file
  puts "slew gap: $count long runs on $upper_layers from $db_file"
}
