# One unit synthesized alone at the 1.1 GHz grade's core clock (ps, fF), for area comparisons

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ports
# A unit's inputs and outputs meet registers or short logic in the next unit, so each side
# of a port is given a third of the period.
set unit_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 303 $unit_inputs
set_input_delay -clock clk -min 0 $unit_inputs
set_output_delay -clock clk -max 303 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates, as in the functional constraints
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.16 [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]

# Transition limits
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]
