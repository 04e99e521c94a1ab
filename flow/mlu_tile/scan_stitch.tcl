source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_stitch [list clk $::env(SCAN_CHAINS)] $::env(SCAN_RECORD)
scan_enable_tree scan_en
