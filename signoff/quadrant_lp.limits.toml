# Quadrant partition, low-power revision (release 2.0)
#
# The partition's limits, with the power target of the revision. Power is
# that of the whole workload run, in functional mode, at the typical corner.
include = "signoff/quadrant.limits.toml"

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# at most 20.0 mW at the workload (release 1.2's partition: 23.80 mW)
[[goal]]
figure = "power_mw"
max = 20.0
