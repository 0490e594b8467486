include = ["signoff/sdd_top.limits.toml", "flow/sdd_top/bumps.toml"]
design = "designs/sdd_top.json"

[files]
synth = "build/sdd_top/synth/sdd_top.v"
def = "build/sdd_top/final/sdd_top.def"
gds = "build/sdd_top/final/sdd_top.gds"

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
from = ["u_ring.u_erase.erase", "u_fifo*.u_rd_pointer.gray", "u_fifo*.u_wr_pointer.gray", "u_lane*.discard_gray", "u_lane_if*.cfg_acknowledge", "u_lane_if*.held_out", "u_lane_if*.reload_request", "u_lane_if*.u_start_counter.gray", "u_lane_if*.u_first_counter.gray", "u_lane_if*.u_whole_counter.gray", "u_ring.cfg_request", "u_seq.holdout_request", "u_seq.u_dropped_counter.gray", "u_seq.u_out_counter.gray"]
reason = "FIFO pointers, the frame-start, first-word and whole-frame counts and status counters are Gray-coded registers that change one bit at a time; the handshake and hold-out levels stay put until the other side answers; each lane's erase level crosses alone and is read only at a frame-start word"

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

# The die and the pins of release 1.2's top, which a respin must keep. Its
# cells, nets, clock tree and routing are built again.
[frozen]
start = "signoff/released/sdd_top_1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is implemented again from its RTL with lane erasure, so only its boundary is kept"

# A respin must draw no more than release 1.2 in the workload run
[[goal]]
figure = "power_mw"
max = 189.2

# Directed bench beside the main one: a short frame on one lane before its
# whole frame, with the other lanes up to the end of the join window behind
[[extra_bench]]
top = "sdd_survivor_tb"
files = ["tb/extra/sdd_survivor_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=slots"]

# Directed bench of the join window under valid gaps before block index 10,
# the hold-out of lanes whose frame a lane reset or gap drops, STATUS in the
# ring cycle that takes a commit, and whole frames right after short ones
[[extra_bench]]
top = "sdd_frame_rules_tb"
files = ["tb/extra/sdd_frame_rules_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=gap_window", "+test=gap_window_far", "+test=reset_holdout", "+test=gap_holdout", "+test=status_commit", "+test=oldest_slot", "+test=short_one", "+test=short_long", "+test=short_burst", "+test=short_rotation", "+test=far_short", "+test=far_slipped"]

# Faults that leave the ports unchanged, seen by the invariants bound into
# the RTL bench (tb/checks/sdd_invariants.sv, make check-invariants)
[[fault]]
patch = "tests/faults/fifo_write_core_reset.patch"
command = "make check-invariants"
says = "FIFO read side left reset without the write side's pointer at zero"

[[fault]]
patch = "tests/faults/sequencer_writer_kept.patch"
command = "make check-invariants"
says = "reserves"

[[fault]]
patch = "tests/faults/xbar_read_slot.patch"
command = "make check-invariants"
says = "is written and read at address"

[[fault]]
patch = "tests/faults/first_count_late.patch"
command = "make check-invariants"
says = "first-count step and frame-start word in one cycle"
