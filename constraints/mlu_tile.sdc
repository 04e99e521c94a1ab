# CLOCK
# The shift mode sets its own period before it sources this file.
if {![info exists clock_period]} {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS
# The timing views are written without drivers, because write_timing_model counts a port's driver into every arc.
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n land_valid land_data[*]}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {bank_busy[*] desc_valid desc_index[*] desc_data[*]}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode scan_in[*]}]
}

# LOADS
set_load 3 [get_ports {bank_valid[*] bank_addr[*] bank_data[*] desc_ready}]
set_load 5 [get_ports land_free]
set_load 5 [get_ports {scan_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scratchpad banks and descriptor port
# The flow builds these inputs inside their budget by its own margins, because at the top their clock path is
# about 0.57 ns under the 5% derates with no part shared with the port's reference. Sign-off keeps the budget.
if {![info exists outer_setup_margin]} {
  set outer_setup_margin 0
  set outer_hold_margin 0
}
set_input_delay {*}$outside -max [expr {400 + $outer_setup_margin}] [get_ports {bank_busy[*] desc_valid desc_index[*] desc_data[*]}]
set_input_delay {*}$outside -min [expr {0 - $outer_hold_margin}] [get_ports {bank_busy[*] desc_valid desc_index[*] desc_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {bank_valid[*] bank_addr[*] bank_data[*] desc_ready}]
set_output_delay {*}$outside -min 0 [get_ports {bank_valid[*] bank_addr[*] bank_data[*] desc_ready}]

# Spine interface and reset
# These inputs come straight from spine flops on the same mean clock arrival, so they
# cannot change sooner than a scan flop's clock-to-output at the fast corner (27 ps for
# SDFHx1 at its lightest load). The top's flat timing holds the spine to this 25 ps.
set_input_delay {*}$outside -max 500 [get_ports {land_valid land_data[*] rst_n}]
set_input_delay {*}$outside -min 25 [get_ports {land_valid land_data[*] rst_n}]
set_output_delay {*}$outside -max 550 [get_ports land_free]
set_output_delay {*}$outside -min 0 [get_ports land_free]

# Test ports
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
