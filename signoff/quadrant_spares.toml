# Quadrant partition sign-off, release 1.2
#
# Release 1.1's routed layout with islands of spare cells in its fill
# space ("Spare cells" in the specification). The partition's limits,
# settings and logic are those of release 1.1.
include = "signoff/quadrant.limits.toml"
design = "build/eco/src/quadrant.eco.json"

[files]
synth = "build/eco/quadrant/synth.v"
def = "build/spares/quadrant/final/quadrant.def"
gds = "build/spares/quadrant/final/quadrant.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant.shift.sdc"]

# Partition port budgets, as in release 1.0
[[timing.port]]
name = ["rst_n", "sample*", "slot", "readout_strobe", "ratio_code", "cfg_write", "cfg_read", "cfg_addr", "cfg_wdata", "scan_in*"]
input_ns = [0.1, 3.5]

[[timing.port]]
name = ["error", "beat_valid", "beat_run", "phase", "readout_*", "cfg_done", "cfg_error", "status", "scan_out*"]
output_ns = [0.0, 3.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, the ECO's new flops in the ECO stage"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass for scan is in the top's synchronizer, so the partition only carries the pin for a uniform scan interface"

# Release 1.1's routed layout is the start. Only the spares and their tie
# cells are new; no released cell moves, goes or changes size.
[frozen]
start = "build/eco/quadrant/final/quadrant.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.2 adds islands of spare cells and their tie cells in the fill space, every input tied and every output open, named spare_ISLAND_KIND_N; the spare flops stay outside the clock tree with their clock pins tied low"

# Spare targets: no released cell moved, removed or resized, and no more
# cells than the plan's islands ("Spare cells" in the specification)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 580
