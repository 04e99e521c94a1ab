# TEST INPUTS
# Shift mode holds scan shift and test mode on.
set_case_analysis 1 [get_ports {scan_en test_mode}]
set test_ports_held 1

# CLOCKS
set clock_period 10000
set register_period 10000

source constraints/mlu.sdc
