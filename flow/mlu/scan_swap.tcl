source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_swap scan_en
