# Phasemeter top-level sign-off, release 1.3
#
# Release 1.2's routed top with the answer time limit made from its spare
# cells in metal and vias alone ("Answer time limit" in the specification),
# with the partitions of release 1.2.
include = "signoff/phasemeter.limits.toml"
design = "build/metal/src/phasemeter.metal.json"

# The die is about 4.4 mm2, and the decks' time follows its area
patience = 3

[files]
synth = "build/metal/phasemeter/synth.v"
def = "build/metal/phasemeter/final/phasemeter.def"
gds = "build/metal/phasemeter/final/phasemeter.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "quadrant"
lef = "build/spares/quadrant/views/quadrant.lef"
gds = "build/spares/quadrant/final/quadrant.gds"
lib = { slow = "build/spares/quadrant/views/quadrant_slow.lib", typical = "build/spares/quadrant/views/quadrant_typ.lib", fast = "build/spares/quadrant/views/quadrant_fast.lib" }
report = "build/signoff_full/quadrant_spares/report.json"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, the ECO's new flops in the ECO stage and the used spare flops in the metal-only change"

# Clock-domain crossings, all between the link interface and the core
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_link_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset also clears the other domain's FIFO halves, through a reset synchronizer in that domain, so that a reset of one domain alone leaves no stale pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_rx_fifo.write_gray", "u_control.u_rx_fifo.read_gray", "u_control.u_tx_fifo.write_gray", "u_control.u_tx_fifo.read_gray"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_rx_fifo.storage", "u_control.u_tx_fifo.storage"]
modes = ["func"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and is not rewritten until the synchronized read pointer frees it"

# Release 1.2's routed top is the start. No cell is added, moved, removed or
# resized, fill included. The change routes its nets again on Metal1 to
# Metal5 and Via1 to Via4, so the layers above them, which [frozen] holds
# unchanged, are the two top metals and their vias.
[frozen]
start = "build/spares/phasemeter/final/phasemeter.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the answer time limit connects 31 of release 1.2's spare gates in metal and vias alone, and routes again only the nets that gain or lose a pin, on Metal1 to Metal5"

# Metal-only targets: no cell added, moved, removed or resized, and no more
# nets routed again than the plan's count
[[goal]]
figure = "cells_added"
max = 0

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
figure = "nets_rerouted"
max = 80
