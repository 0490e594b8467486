include = "signoff/sdd_lane.limits.toml"
design = "designs/sdd_lane.json"

[files]
synth = "build/sdd_lane/synth/sdd_lane.v"
def = "build/sdd_lane/final/sdd_lane.def"
gds = "build/sdd_lane/final/sdd_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_lane.shift.sdc"]

# Partition budgets, from the top's with a tenth of the lane period for top wiring
[[timing.port]]
name = ["sym_*", "cfg_*", "rst_n", "scan_en"]
input_ns = [0.02, 0.16]

[[timing.port]]
name = ["llr_*", "discard_gray"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.02, 0.16]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.05, 3.5]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The outline and pins of release 1.1's partition, on which the top's
# floorplan and pins rest. Its cells, nets, clock tree and routing are built
# again.
[frozen]
start = "signoff/released/sdd_lane_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "one die serves both speed grades, so the partition keeps release 1.1's outline and pins, which the top's pins face"

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
