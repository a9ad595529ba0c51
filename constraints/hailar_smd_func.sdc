# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays get twice the
# derate of the cells that are timed at their corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan shift is off in functional mode, so scan_en is held low here and high
# in the shift mode's own constraints.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# west edge, from the ADC capture block
set_input_delay {*}$core_outside -max 320 [get_ports {in_sample[*] in_valid in_rgate in_agc[*] in_erasure[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_sample[*] in_valid in_rgate in_agc[*] in_erasure[*]}]

# east edge, to the equalizer and timing loop
set_output_delay {*}$core_outside -max 365 [get_ports {dly_* seed_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dly_* seed_*}]

# east edge, to the formatter across the die
set_output_delay {*}$core_outside -max 455 [get_ports sync_found]
set_output_delay {*}$core_outside -min 0 [get_ports sync_found]

# south edge, APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan data means nothing while scan_en is low, and scan_out is held at 0
# by its gate. scan_in keeps its hold check and gets the budget of the
# clock that its chain starts on: chain 0 starts with the pclk flops and
# gets the APB edge's, the others the west edge's. The shift mode gives the
# scan ports their own.
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max 320 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous and enter through a two-flop synchronizer of
# their own domain, so the wire to the first stage is bounded by one period of
# that domain and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB bridge crossings
# pclk and core_clk are asynchronous. The bridge's request and acknowledge
# pass through two-flop synchronizers, and address, data and direction are
# held while the request is up. Every crossing is bounded by one core_clk
# period, the shorter one, so that the held bits settle before the
# synchronized strobe that samples them. Hold is not checked across.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
