# Quadrant partition sign-off, release 2.1
#
# The low-power revision ("Power" in the specification), laid out anew
# within release 1.2's outline and pins
include = "signoff/quadrant_lp.limits.toml"
design = "designs/quadrant.json"

[files]
synth = "build/lp/quadrant/synth.v"
def = "build/lp/quadrant/final/quadrant.def"
gds = "build/lp/quadrant/final/quadrant.gds"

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

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass for scan is in the top's synchronizer, so the partition only carries the pin for a uniform scan interface"

# A drop-in for the top: release 1.2's outline, ports and pins
[frozen]
start = "flow/outline/quadrant.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 lays the partition out anew from the low-power netlist, inside release 1.2's die area and with its pins, taken from the committed extract of release 1.2's routed layout"
