# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan muxes and the clock-gate test enables on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RASTER
set raster_inputs [get_ports {raster_valid raster_data[*]}]
set_input_delay {*}$outside -max 590 $raster_inputs
set_input_delay {*}$outside -min 0 $raster_inputs
set_output_delay {*}$outside -max 590 [get_ports raster_ready]
set_output_delay {*}$outside -min 0 [get_ports raster_ready]

# RETIRE
set retire_inputs [get_ports {retire*_valid retire*_data[*]}]
set_input_delay {*}$outside -max 650 $retire_inputs
set_input_delay {*}$outside -min 0 $retire_inputs
set_output_delay {*}$outside -max 650 [get_ports retire*_ready]
set_output_delay {*}$outside -min 0 [get_ports retire*_ready]

# GRANT
set grant_outputs [get_ports {grant*_valid grant*_data[*]}]
set_output_delay {*}$outside -max 410 $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs
set_input_delay {*}$outside -max 410 [get_ports grant*_ready]
set_input_delay {*}$outside -min 0 [get_ports grant*_ready]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 590 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 410 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# RESET
# rst_n asserts the reset synchronizer asynchronously, so it is bounded to one period instead of timed against clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176

# rst_n also forces the ready and grant valid outputs low directly. It comes
# from a register of the chip on clk, which is given 200 ps after the clock
# reference to reach the pin, so these paths get the period less that and
# less the outputs' own outside delay.
set reset_gated [get_ports {raster_ready retire*_ready grant*_valid}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated 976

# The synchronized reset also gates those outputs. Its path from rst_n runs
# through the asynchronous clear of the synchronizer's flops, which static
# timing does not trace, so it needs no exception; rst_n itself has forced
# the outputs low by the time the synchronizer's output falls
# (make check-reset-gating).

# The synchronizer retimes the release, so the raw input needs no hold or removal check.
set_false_path -hold -from [get_ports rst_n]
