# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the block pins on M9

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_libraries
read_db $layout_dir/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M5 straps cross the whole core, so every rail reaches M5 and the SRAMs' M4
# supply bars below it. M5 joins M8 only where the two cross, so M6 and M7 keep
# their tracks for the clock trunks and the corner buses.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break the V6 and V8 cut spacing of the kit's deck, hence the cut pitches.
# A stack as tall as the M8 strap leaves M6 pads over the deck's 0.64 um width limit, and V7
# rows past the end of the M7 pad, so every cut array of the stack is held to the same rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Checkpoint
write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
