# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode, so scan_en is held low here and high
# in the shift mode's own constraints.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every input is captured and every output launched by a flop at the pin
# edge, so the top owns the wire between. The tile side of a port path is a
# clock-to-output or a setup time (about 65 and 30 ps at SS), a port buffer
# and a few microns of wire, about 150 ps in all. With 25 ps of uncertainty
# that leaves 734 ps of the cycle. The top gets 630 ps each way, and the tile
# keeps about 100 ps for its own clock skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 630 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 630 [all_outputs]

# Every functional input comes from a top register on the far side of the
# spine channel: at least 20 ps of clock-to-output at FF and two or more
# channel repeaters, less the lead of the top's registers over the tile's
# mean arrival. In run top-10 the earliest input at FF changed 129 ps after
# the tile's mean (smp_data from the feeder). The minimum budget of 60 ps
# keeps half of that and leaves the rest to the top's layout, with flat hold
# at FF as the proof. A zero minimum had put hold cells behind the pins
# that cost the long configuration inputs their setup margin in flat timing.
set_input_delay {*}$outside -min 60 [get_ports {rst_n cfg_* smp_* ctl_*}]

# scan_in links to the top's chain beside the tile, and the outputs feed
# top registers that the top's own hold repair closes, so both keep a
# minimum of zero.
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [all_outputs]
