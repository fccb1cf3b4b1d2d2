# Finish: netlist, filler cells, final database and DEF

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_libraries
read_db $layout_dir/7_eco.odb

# Netlist
# Written ahead of the fill, since the fillers have no signal pins and no Liberty view.
write_verilog $layout_dir/final.v

# Fill
# Plain fillers only. The kit's decap cells carry M1 shapes that can break spacing to
# wires that are already routed.
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement

# Final views
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
