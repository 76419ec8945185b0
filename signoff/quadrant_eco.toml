# Quadrant partition sign-off, release 1.1
#
# The functional ECO of eco/ on the routed layout of release 1.0. The
# partition's limits and settings are those of release 1.0.
include = "signoff/quadrant.limits.toml"
design = "build/eco/src/quadrant.eco.json"

[files]
synth = "build/eco/quadrant/synth.v"
def = "build/eco/quadrant/final/quadrant.def"
gds = "build/eco/quadrant/final/quadrant.gds"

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

# The released routed layout is the start. Only the held low halves, their
# clock gates join the clock tree.
[frozen]
start = "build/quadrant/final/quadrant.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config_registers.beat_centre_hold*", "u_config_registers.pilot_centre_hold*", "u_config_registers.u_beat_centre_hold_gate*", "u_config_registers.u_pilot_centre_hold_gate*"]
reason = "the ECO adds the held low halves of the two loop centres, 64 scan flops behind two new clock gates and their buffers"

# ECO targets: no released cell moved or removed, and no more cells than
# the patch's synthesized difference and its repair (derived in the ECO's
# run record)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 140
