# Synthesis of a mutated copy of the RTL for its equivalence job, run as: gatesyn tools/mutant_synth.tcl key value ..

set_thread_count [dict get $argv threads]

# Libraries
set kit [dict get $argv kit]
foreach flavour {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*]
    }
}
read_liberty $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Design
read_rtl -top [dict get $argv top] {*}[dict get $argv files]

# Registers keep their names, and no power-up value is chosen for one that no reset sets, because
# the job compares from the reset on and a register taken as constant would part from the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_power_up 64

# Build
set out [dict get $argv out]
synthesize -effort low -provable -period 1000 -stages $out/stages
report_results > $out/results.txt
write_netlist -flat -paths $out/[dict get $argv top].v
