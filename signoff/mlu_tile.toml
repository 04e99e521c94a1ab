include = "signoff/mlu_tile.limits.toml"
design = "designs/mlu_tile.json"

[vars]
tile_out = "build/mlu_tile"

[files]
synth = "$tile_out/results/1_2_yosys.v"
odb = "$tile_out/results/6_final.odb"
gds = "$tile_out/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlu_tile_shift.sdc"]

# PORT BUDGETS
# The tile's own budgets, drivers and loads, which the top's flat timing judges.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["land_valid", "land_data*", "rst_n"]
input_ns = [0.025, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "land_free"
output_ns = [0.0, 0.55]
load_ff = 5

[[timing.port]]
name = ["bank_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bank_busy*", "desc_valid", "desc_index*", "desc_data*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["bank_valid*", "bank_addr*", "bank_data*", "desc_ready"]
load_ff = 3

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the scan script swaps every flop for a scan flop after synthesis, joins SE to scan_en and stitches four chains from scan_in to scan_out, which the RTL ties low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or other test bypass; the port stays so that every level has the same test ports"

[[allow]]
what = "unread_input"
names = ["land_data[260]", "land_data[261]", "land_data[262]", "land_data[263]", "land_data[264]", "land_data[265]", "land_data[266]", "land_data[267]", "land_data[268]", "land_data[269]", "land_data[270]", "land_data[271]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the route kind and the tag travel with the flit but the tile lands only the payload by the index, and the descriptor's spare bits have no use in the tile"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
