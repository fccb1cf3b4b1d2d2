# Synthesis of fpn_corrector at the slow corner, run as: gatesyn tools/synth.tcl key value ..

set threads [dict get $argv threads]
set_thread_count $threads

# Libraries
# LVT comes first, so it sets the units and wins ties. RVT and SLVT are offered beside it,
# and the SRAM views come last because they are in ns and pF.
set kit [dict get $argv kit]
foreach flavour {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*]
    }
}
read_liberty $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib

# The platform bars the sub-unit drives, scan flops and clock gates. DFFHQx4 has no scan twin,
# so the scan swap in the layout could not replace it. The clock gate is freed for clock gating.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Design
set top [dict get $argv top]
read_rtl -top $top {*}[dict get $argv files]

# Registers keep their names and polarity, so the equivalence checker and the gate-level
# runs of the sign-off pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Registers that share an enable are gated as a group. The gates' test inputs are tied low
# here and put on the scan enable in the layout, next to the scan flops.
set_clock_gating -cells ICGx2_ASAP7_75t_R

# Units stay apart in the counts, while logic is still optimized across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff [dict get $argv sdc]

# Build
set out [dict get $argv out]
synthesize -effort high -stages $out/stages
write_hints $out/hints

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v

# Cells per unit
# Instance names carry the path of their kept module, and generate indexes are folded so that
# the eight slices count as one unit.
set netlist [open $out/$top.v r]
set counts [dict create]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+_ASAP7_75t_\S+|fakeram_\S+)\s+\\?(\S+)\s+\(} $line -> cell name]} {
        continue
    }
    set unit [join [lrange [split $name .] 0 end-1] .]
    regsub -all {\[[0-9]+\]} $unit {[i]} unit
    dict incr counts [expr {$unit eq "" ? "(top)" : $unit}]
}
close $netlist
set table [open $out/cells_by_unit.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $table [format "%7d  %s" $count $unit]
}
close $table
