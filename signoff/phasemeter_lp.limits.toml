# Phasemeter top level, low-power revision (release 2.0)
#
# The top's limits, with the power target of the revision. Power is that of
# the whole workload run, in functional mode, at the typical corner, with
# each partition counted at the power of its own run.
include = "signoff/phasemeter.limits.toml"

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# at most 92.0 mW at the workload (release 1.3: 112.0 mW)
[[goal]]
figure = "power_mw"
max = 92.0
