# Slew at every pin of every clock tree, at SS, TT and FF in each mode, from the final DEF

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set def_file [setting_from_env FINAL_DEF $layout_dir/final.def]
set spef_file [setting_from_env SPEF_FILE [lindex [lsort [glob -nocomplain build/signoff/$design/parasitics/*.spef]] 0]]
set mode_files [list func $sdc_file shift [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]]
set slew_limit [setting_from_env CLOCK_SLEW_LIMIT 50]
set clock_ports {core_clk fabric_clk reg_clk}

# Libraries
# The limit holds at every corner, and binds at SS.
define_corners ss tt ff
read_corner_libraries {ss SS tt TT ff FF}

# Design and parasitics
# Sign-off's extraction is read when a run has left one. The kit has one set of rules,
# so one file serves every corner.
read_def $def_file
source $platform_dir/setRC.tcl
if {$spef_file eq ""} {
  file mkdir $layout_dir/reports
  set spef_file $layout_dir/reports/clock_slew.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# Clock tree pins
# Walked from each clock port through every cell whose output carries the clock, so
# buffers, gates and muxes are all taken, and stopped at register and SRAM clock pins.
proc clock_tree_pins {port} {
  set pins {}
  set seen [dict create]
  set pending [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend pins $pin
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
        continue
      }
      foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
        if {[get_property $output clocks] ne "" && ![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend pins $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $pins
}

# The pin's line comes last, after anything that the first timing update prints.
# A pin that the timer gives no slew comes back as -1.
proc worst_slew {pin corner} {
  with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
  set worst -1.0
  foreach {pair minimum maximum} [regexp -all -inline {([-0-9.eE+]+):([-0-9.eE+]+)} [lindex [split [string trim $text] "\n"] end]] {
    set worst [expr {max($worst, $maximum)}]
  }
  return $worst
}

# Measurement
set failures {}
foreach {mode sdc} $mode_files {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set tree_pins {}
  foreach port $clock_ports {
    set pins [clock_tree_pins $port]
    set sinks [llength [lsearch -all -inline [lmap pin $pins {get_property $pin is_register_clock}] 1]]
    if {$sinks == 0} {
      puts "FAIL clock slew: $port reaches no register in $mode"
      exit 1
    }
    set tree_pins [concat $tree_pins $pins]
  }
  foreach corner {ss tt ff} {
    set worst 0.0
    set worst_pin ""
    foreach pin $tree_pins {
      set slew [worst_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew < 0} {
        lappend failures "$mode $corner [get_full_name $pin] has no slew"
      } elseif {$slew > $slew_limit} {
        lappend failures [format "%s %s %s %.1f ps" $mode $corner [get_full_name $pin] $slew]
      }
    }
    puts [format "     %-5s %s: %d pins, worst %.1f ps at %s" $mode $corner [llength $tree_pins] $worst $worst_pin]
  }
}

if {[llength $failures]} {
  puts "FAIL clock slew: [llength $failures] pin(s) over $slew_limit ps or without a slew"
  foreach failure [lrange $failures 0 19] {
    puts "     $failure"
  }
  exit 1
}
puts "PASS clock slew: every clock tree pin at most $slew_limit ps at SS, TT and FF in every mode"
