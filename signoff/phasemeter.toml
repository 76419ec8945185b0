# Phasemeter top-level sign-off
include = "signoff/phasemeter.limits.toml"
design = "designs/phasemeter.json"

# The die is about 4.4 mm2, and the decks' time follows its area
patience = 3

[files]
synth = "build/phasemeter/synth.v"
def = "build/phasemeter/final/phasemeter.def"
gds = "build/phasemeter/final/phasemeter.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "quadrant"
lef = "build/quadrant/views/quadrant.lef"
gds = "build/quadrant/final/quadrant.gds"
lib = { slow = "build/quadrant/views/quadrant_slow.lib", typical = "build/quadrant/views/quadrant_typ.lib", fast = "build/quadrant/views/quadrant_fast.lib" }

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["lock_*"]
modes = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Chain ends: a tester's budgets in shift, and a tight one in functional
# mode, where the chains are not read
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/phasemeter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phasemeter.shift.sdc"]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
