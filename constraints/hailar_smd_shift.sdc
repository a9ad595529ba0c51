# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk
# The tester drives both clock pins from one shift clock, and the chains pass
# between the domains through lockup latches, so the two clocks are timed
# together here.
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

# The shift mode is defined by scan_en held high: every scan flop takes SI
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# At the shift period every port, scan or functional, leaves 40% of the
# period to the outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# west and east edges
set_input_delay {*}$core_outside -max 4000 [get_ports {in_sample[*] in_valid in_rgate in_agc[*] in_erasure[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_sample[*] in_valid in_rgate in_agc[*] in_erasure[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {dly_* seed_* sync_found}]
set_output_delay {*}$core_outside -min 0 [get_ports {dly_* seed_* sync_found}]

# south edge, scan
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# south edge, APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr}]

# resets
# Both resets stay asynchronous in shift mode and enter through a two-flop
# synchronizer of their own domain, so the wire to the first stage is
# bounded by one period and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# bridge crossings
# The bridge's request, echo, acknowledge and flag, and the data that they
# qualify, cross between pclk and core_clk as in function mode. While
# scan_en is high a scan flop ignores D, and the synchronizers' first stages
# are plain flops that no chain reads, so these paths lose their hold check
# here, as in function mode. Their setup stays bounded by the shift period,
# and chain 0's own crossing through the lockup latch keeps both checks.
set_false_path -hold -to [get_clocks core_clk] \
    -from [get_cells {u_apb_bus.req_q_reg u_apb_bus.echo_q_reg u_apb_bus.req_addr_q_reg* u_apb_bus.req_write_q_reg u_apb_bus.req_wdata_q_reg*}]
set_false_path -hold -to [get_clocks pclk] \
    -from [get_cells {u_apb_bus.u_sync_ack.d_reg* u_apb_bus.u_sync_flag.d_reg* u_apb_core.resp_rdata_q_reg* u_apb_core.resp_err_q_reg}]
