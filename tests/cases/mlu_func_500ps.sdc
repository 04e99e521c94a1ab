# The functional constraints with the core clock at 500 ps instead of 1 ns.
set clock_period 500
source constraints/mlu_func.sdc
