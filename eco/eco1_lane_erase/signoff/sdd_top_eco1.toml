# The top after ECO 1 (lane erasure), on the released top's routed database
include = ["signoff/sdd_top_eco1.limits.toml", "flow/sdd_top/bumps.toml"]
design = "build/sdd_top_eco1/src/designs/sdd_top_eco1.json"

# The patched RTL, synthesized whole, and the layout of the ECO stage
[files]
synth = "build/sdd_top_eco1/synth/sdd_top.v"
def = "build/sdd_top_eco1/final/sdd_top_eco1.def"
gds = "build/sdd_top_eco1/final/sdd_top_eco1.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The hardened partition, by the views of its routed layout and its own run.
# Its typical view is written by the top's rules (flow/sdd_top/rules.mk).
[[macro]]
name = "sdd_lane"
lef = "build/sdd_lane/abstract/sdd_lane.lef"
gds = "build/sdd_lane/final/sdd_lane.gds"
lib = { slow = "build/sdd_lane/abstract/sdd_lane_slow.lib", typical = "build/sdd_top/partition_view/sdd_lane_typical.lib", fast = "build/sdd_lane/abstract/sdd_lane_fast.lib" }
report = "build/sdd_lane/signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sdd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_top.shift.sdc"]

# Scan ports take their domain's data budget in func
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.05, 0.48]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.38]

# Shift mode keeps the functional budgets on data ports
[[timing.port]]
name = ["lane*_symbols", "lane*_valid", "lane*_frame_start"]
modes = ["shift"]
input_ns = [0.05, 0.48]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.05, 2.5]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between the lane, core and ring domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_erase.erase", "u_fifo*.u_rd_pointer.gray", "u_fifo*.u_wr_pointer.gray", "u_lane*.discard_gray", "u_lane_if*.cfg_acknowledge", "u_lane_if*.held_out", "u_lane_if*.reload_request", "u_ring.cfg_request", "u_seq.holdout_request", "u_seq.u_dropped_counter.gray", "u_seq.u_out_counter.gray"]
reason = "FIFO pointers and status counters are Gray-coded registers that change one bit at a time; the handshake and hold-out levels stay put until the other side answers; each lane's erase level crosses alone and is read only at a frame-start word"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_rst_sync.meta"]
reason = "the ring reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n"]
to = ["u_lane_if*.u_rst_sync.meta", "u_lane_rst_core_sync*.meta"]
reason = "a lane reset enters a synchronizer in its lane domain and one in the core domain, which clears the FIFO's read side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_lane_sync*.meta", "u_core_rst_sync.meta"]
reason = "the core reset enters a synchronizer in the core domain and one in each lane domain, which clears the FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.committed"]
to = ["u_lane_if*.pending"]
reason = "the committed configuration stays stable while a request is high, and a lane captures it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.g_row[*].entry"]
to = ["u_fifo*.rd_data", "u_fifo*.rd_frame_start"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

# What the ECO must leave as it was released. Left out, each changed by the
# ECO itself: netlist and logic (new cells, and the data inputs that they
# take over), base_layers (new cells, and fill placed again around them),
# and the routing layers (the changed nets are routed again).
[frozen]
start = "build/sdd_top/final/sdd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_erase*", "u_ring.u_erase.*"]
reason = "the ECO's 16 new registers hang on existing leaves of the core and ring trees, which gain no other cell or sink"

# The ECO's own goals, from the cells of the new modules' synthesis (4 x 73 +
# 29), about 30 inverters for register values and about 50 repair buffers,
# and from the nets those cells touch
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# Mutants are drawn in the logic that ECO 1 adds or changes: its two new
# modules, the ring node and the top. The released modules are unchanged and
# their mutants were drawn in the released top's own sign-off.
[[mutants.keep]]
module = "sdd_sync"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_reset_sync"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_lane"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_lane_if"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_async_fifo"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_write_xbar"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_sram_bank"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_read_xbar"
reason = "released and unchanged by ECO 1"

[[mutants.keep]]
module = "sdd_frame_seq"
reason = "released and unchanged by ECO 1"
