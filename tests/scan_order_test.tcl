# The scan order step passes the ordered layout and stops on a wrong restitch or a chain that lost flops

source [file dirname [info script]]/../flow/settings.tcl
read_db $layout_dir/5_cts.odb
set failures 0

proc expect {name pattern} {
  global failures
  set code [catch {uplevel #0 {source flow/scan_order.tcl}} message]
  if {$pattern eq "" && $code == 0} {
    puts "PASS $name passes"
  } elseif {$pattern ne "" && $code != 0 && [string match $pattern $message]} {
    puts "PASS $name is caught ($message)"
  } else {
    puts "FAIL $name: [expr {$code ? $message : {no error}}]"
    incr failures
  }
}

expect "the ordered layout" ""

# Two SI pins of chain 3 swap nets once the step has restitched, where it reports the buffers
# of the old order. The chain then skips ten flops, which close on themselves in a ring.
proc swap_inputs {command args} {
  if {![string match "*Scan order: removed*" $command]} {
    return
  }
  set first [[lindex [dict get $::plan 3] 10] findITerm SI]
  set second [[lindex [dict get $::plan 3] 20] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}
trace add execution puts enter swap_inputs
expect "two SI pins of chain 3 swapped behind the restitching" "Scan chain 3 does not hold its planned*"
trace remove execution puts enter swap_inputs

# The same layout taken again: the ring's ten flops are on no chain.
expect "a layout with ten scan flops off the chains" "The scan chains hold * of * scan flops"

if {$failures} {
  puts "scan order test: $failures failure(s)"
  exit 1
}
puts "scan order test passed"
