# Phasemeter top-level sign-off, release 2.2
#
# The low-power revision ("Power" in the specification), laid out anew
# within release 1.3's outline and pins, with the partitions of release 2.1,
# which release 2.2 keeps
include = "signoff/phasemeter_lp.limits.toml"
design = "designs/phasemeter.json"

# The die is about 4.4 mm2, and the decks' time follows its area
patience = 3

[files]
synth = "build/lp/phasemeter/synth.v"
def = "build/lp/phasemeter/final/phasemeter.def"
gds = "build/lp/phasemeter/final/phasemeter.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "quadrant"
lef = "build/lp/quadrant/views/quadrant.lef"
gds = "build/lp/quadrant/final/quadrant.gds"
lib = { slow = "build/lp/quadrant/views/quadrant_slow.lib", typical = "build/lp/quadrant/views/quadrant_typ.lib", fast = "build/lp/quadrant/views/quadrant_fast.lib" }
report = "build/lp/signoff_full/quadrant_lp/report.json"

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

# A drop-in for the neighbours: release 1.3's outline, ports and pins
[frozen]
start = "flow/outline/phasemeter.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 2.1 and 2.2 lay the top out anew from the low-power netlist, inside release 1.3's die area and with its pins, taken from the committed extract of release 1.3's routed layout"
