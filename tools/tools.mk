# Tool commands

# Synthesis reads its Tcl script, with the level in the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout runs one OpenROAD script and exits
PNR_RUN = laypnr -exit

# Equivalence of a placed netlist with the RTL
EQUIVALENCE_JOB = tools/eqcheck_job.sh

# Equivalence of one module's RTL with an earlier release's
RTL_EQUIVALENCE_JOB = tools/rtl_equivalence_job.sh

# Four-state simulation with the kit's cell models, no specify blocks
SIM_RUN = tools/sim_job.sh

# Parameter of the simulation's top, NAME=VALUE follows
SIM_PARAMETER = -G

# Hold repair on the routed layout, sourced by the route stage
export ROUTED_REPAIR := tools/routed_repair.tcl

# Synthesis of a metal-only change's difference onto the spare kinds
DELTA_SCRIPT = tools/synth_delta.tcl
DELTA_RUN = gatesyn $(DELTA_SCRIPT)

# Simulator options: registers from 0 as in sign-off's runs, a define and an
# include folder
SIM_ZERO_START = --x-initial 0
SIM_DEFINE = +define+
SIM_INCDIR = +incdir+
