# The tile's constraints with one input delay on a port that the tile does not have.
source constraints/mlu_tile.sdc
set_input_delay -clock clk -max 400 [get_ports bank_ready]
