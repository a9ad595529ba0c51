# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is defined by scan_en held high, which makes every scan flop
# take SI and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Chains pass from tile to tile through the top with a flop at each end, and
# the functional ports are registered the same way, so every port gives the
# wire between 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]

# The functional inputs come from the same top registers over the same
# wires as in the functional mode, so they keep its minimum budget of 60 ps.
# scan_in and the outputs keep zero.
set_input_delay {*}$outside -min 60 [get_ports {rst_n cfg_* smp_* ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [all_outputs]
