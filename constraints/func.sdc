# fpn_corrector functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are tied off in functional mode, which selects the synchronized resets and keeps the scan muxes on D.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
# Cells carry 5% OCV plus 6% ageing late. The SRAMs only have a typical view, so they get the wider pair.
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.16 [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]

# Transition limits
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]

# core_clk: pixel in and out
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports pix_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports pix_in_*]
set_output_delay {*}$core_outside -max 500 [get_ports pix_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports pix_out_*]

# fabric_clk: map stream
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 550 [get_ports {map_tvalid map_tdata* map_tlast map_tuser}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {map_tvalid map_tdata* map_tlast map_tuser}]
set_output_delay {*}$fabric_outside -max 550 [get_ports map_tready]
set_output_delay {*}$fabric_outside -min 0 [get_ports map_tready]

# reg_clk: register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chains, by the clock each one shifts on
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_outside -max 250 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 250 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[13] scan_in[14]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[13] scan_out[14]}]

set_input_delay {*}$reg_outside -max 250 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 250 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Crossings
# The three clocks are asynchronous, and every crossing goes through a Gray-pointer FIFO or a toggle
# handshake with two-stage synchronizers. We bound each direction to one core period so the
# synchronizers see fresh data, and drop hold, which has no meaning between unrelated edges.
# The fabric and register domains only meet the core, so they have no pair of their own.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# The reset ports only reach the reset synchronizers, which assert at once and release through two
# stages. We bound the wire to one core period instead of timing it against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n reg_rst_n}] -to [all_registers]
