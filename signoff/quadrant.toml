# Quadrant partition sign-off
include = "signoff/quadrant.limits.toml"
design = "build/release_1_0/quadrant.json"

[files]
synth = "build/quadrant/synth.v"
def = "build/quadrant/final/quadrant.def"
gds = "build/quadrant/final/quadrant.gds"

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

# Partition port budgets, half the period on each side of the boundary
# (derived in constraints/README.rst); the same in both modes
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

# The partition takes its reset already synchronized, and the scan bypass of
# that synchronizer sits in the top
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass for scan is in the top's synchronizer, so the partition only carries the pin for a uniform scan interface"
