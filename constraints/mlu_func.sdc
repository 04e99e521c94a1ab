# TEST INPUTS
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set test_ports_held 1

source constraints/mlu.sdc
