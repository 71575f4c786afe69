include = "signoff/tmu.limits.toml"
name = "tmu"
design = "design.json"

# The top holds about 160,000 cells with its four partitions: every tool gets three times its time-out.
patience = 3

# The partition's views, and the top's build and flow variant (base, or eco after the routed repair).
# A run before the views exist points pipe_views at an empty folder with -D.
[vars]
pipe_views = "build/tmu_pipe/results/asap7/tmu_pipe/eco"
top_results = "build/tmu/results/asap7/tmu"
variant = "base"

[files]
synth = "$top_results/base/1_2_yosys.v"
odb = "$top_results/$variant/6_final.odb"
gds = "$top_results/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "tmu_pipe"
lef = "$pipe_views/tmu_pipe.lef"
gds = "$pipe_views/6_final.gds"
lib = { slow = "$pipe_views/tmu_pipe_slow.lib", typical = "$pipe_views/tmu_pipe_typ.lib", fast = "$pipe_views/tmu_pipe_fast.lib" }

# POWER GRID FEED
# The M9 mesh is fed at the supply bumps: VDD bumps on a 50 um grid from (25, 25) um, VSS bumps on the
# same grid from (50, 50) um. Each feed point lies on an M9 strap of the rail under a 16 um bump pad.
[power]
sources.VDD = [
  ["M9", 26.000, 25.000], ["M9", 26.000, 75.000], ["M9", 26.000, 125.000], ["M9", 26.000, 175.000],
  ["M9", 26.000, 225.000], ["M9", 80.000, 25.000], ["M9", 69.200, 25.000], ["M9", 80.000, 75.000],
  ["M9", 69.200, 75.000], ["M9", 80.000, 125.000], ["M9", 69.200, 125.000], ["M9", 80.000, 175.000],
  ["M9", 69.200, 175.000], ["M9", 80.000, 225.000], ["M9", 69.200, 225.000], ["M9", 123.200, 25.000],
  ["M9", 123.200, 75.000], ["M9", 123.200, 125.000], ["M9", 123.200, 175.000], ["M9", 123.200, 225.000],
  ["M9", 177.200, 25.000], ["M9", 177.200, 75.000], ["M9", 177.200, 125.000], ["M9", 177.200, 175.000],
  ["M9", 177.200, 225.000], ["M9", 231.200, 25.000], ["M9", 220.400, 25.000], ["M9", 231.200, 75.000],
  ["M9", 220.400, 75.000], ["M9", 231.200, 125.000], ["M9", 220.400, 125.000], ["M9", 231.200, 175.000],
  ["M9", 220.400, 175.000], ["M9", 231.200, 225.000], ["M9", 220.400, 225.000]
]
sources.VSS = [
  ["M9", 56.000, 50.000], ["M9", 45.200, 50.000], ["M9", 56.000, 100.000], ["M9", 45.200, 100.000],
  ["M9", 56.000, 150.000], ["M9", 45.200, 150.000], ["M9", 56.000, 200.000], ["M9", 45.200, 200.000],
  ["M9", 99.200, 50.000], ["M9", 99.200, 100.000], ["M9", 99.200, 150.000], ["M9", 99.200, 200.000],
  ["M9", 153.200, 50.000], ["M9", 142.400, 50.000], ["M9", 153.200, 100.000], ["M9", 142.400, 100.000],
  ["M9", 153.200, 150.000], ["M9", 142.400, 150.000], ["M9", 153.200, 200.000], ["M9", 142.400, 200.000],
  ["M9", 207.200, 50.000], ["M9", 196.400, 50.000], ["M9", 207.200, 100.000], ["M9", 196.400, 100.000],
  ["M9", 207.200, 150.000], ["M9", 196.400, 150.000], ["M9", 207.200, 200.000], ["M9", 196.400, 200.000],
  ["M9", 250.400, 50.000], ["M9", 250.400, 100.000], ["M9", 250.400, 150.000], ["M9", 250.400, 200.000]
]

[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

# PORT BUDGETS THAT THE LIMITS LEAVE TO US
# Every port is driven by a BUFx4 and loaded by 4 fF in both modes. In shift mode the functional
# ports keep their functional budgets. scan_in and scan_out have 500 ps in func and 2 ns in shift,
# scan_en 100 ps in both.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["req_valid", "req_data*", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["req_ready", "res_valid", "res_data*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["l1_req_ready", "fill_valid", "fill_id*", "fill_data*"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["l1_req_valid", "l1_req_data*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["pt_in*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_out*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, taken only by the two flops of the synchroniser and released on the second edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchroniser's two flops stay out of the chains, so the reset reaches the same two flops alone"
