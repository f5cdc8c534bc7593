# rtmr_lane, scan shift mode (ps, fF)

# Clock
# In shift mode the top's clock mux selects scan_clk and every tap gate passes it, so all three
# clock pins carry the one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_half clk_quarter}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 40 [get_ports {cap_data* cap_valid}]
set_input_transition 280 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cap_room}]
set_input_transition 150 [get_ports {bond_cmd* clk_phase* lane_index*}]
set_input_transition 60 [get_ports {rst_core_n rst_half_n rst_quarter_n}]

# Port budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every port
# The top gives its scan pins 2.0 ns each way and adds up to 0.5 ns of edge buffer and wire
# from the south strip. The other pins meet the top's own registers, which scan_clk also
# clocks in this mode, and take the same budget.
set_input_delay {*}$scan -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
