# KURA-PM build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

export PDK_ROOT FLOW_HOME THREADS

# Pin the thread count, so that runs compare
ifeq ($(filter 4 8,$(THREADS)),)
$(error THREADS must be 4 or 8)
endif

# The flow times at the slow corner, with the grade applied
export SIGNOFF_CORNER := slow
export SIGNOFF_ROLE := slow

# Releases 1.0 to 1.3 build from a frozen copy of release 1.0's sources and
# the patches in eco/. The mainline sources in rtl/, tb/, model/ and
# designs/ are those of releases 2.1 and 2.2. The project's checks of an earlier
# release read that release's copy of the RTL.
RELEASE_1_0 := releases/1.0
RTL_DIR ?= $(RELEASE_1_0)/rtl
COMMON_RTL := $(sort $(wildcard $(RTL_DIR)/common/*.sv))
PARTITION_RTL := $(sort $(wildcard $(RTL_DIR)/quadrant/*.sv))
QUADRANT_RTL ?= $(COMMON_RTL) $(PARTITION_RTL)
PHASEMETER_RTL ?= $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/phasemeter/*.sv))

QUADRANT_DIR := $(BUILD)/quadrant
PHASEMETER_DIR := $(BUILD)/phasemeter
VIEW_DIR := $(QUADRANT_DIR)/views

# Flow settings by level
quadrant_SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
quadrant_SIGNAL_LAYERS := Metal2-Metal5
quadrant_SCAN_CHAINS := clk_core 4 0
quadrant_PLACE_DENSITY := 0.62
quadrant_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
phasemeter_SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
phasemeter_SIGNAL_LAYERS := Metal2-TopMetal2
phasemeter_SCAN_CHAINS := clk_core 3 0 clk_link 1 3
phasemeter_PLACE_DENSITY := 0.60
# The band's long buses and pin rows need more of Metal2 and Metal3 than
# the partition's short wires. The drawn trunks take about a fifth of Metal5
# in the band's centre and stand in the global route as blockages, so
# Metal3 and the trunk layers keep less in reserve.
phasemeter_LAYER_ADJUSTMENTS := Metal2 0.3 Metal3 0.2 Metal4-Metal5 0.05 TopMetal1-TopMetal2 0.15

# Clock tree and routing
CTS_MAX_SKEW := 0.15
HOLD_MARGIN := 0.1
ROUTED_HOLD_MARGIN := 0.05
cts_SETTINGS = $(CTS_MAX_SKEW) $(HOLD_MARGIN) $(CLOCK_BALANCE) $(phasemeter_CTS_CLOCK_WIRES)
trunks_SETTINGS = $(TRUNK_ROOM)
route_SETTINGS = $(ROUTED_HOLD_MARGIN) $(CLOCK_BALANCE) $(quadrant_CLOCK_BALANCE_WINDOW) $(phasemeter_CLOCK_BALANCE_WINDOW) $(CLOCK_BALANCE_REACH)
export CTS_MAX_SKEW HOLD_MARGIN ROUTED_HOLD_MARGIN

# Clock balance when CLOCK_BALANCE is 1 (releases 2.0 to 2.2). The top's tree is
# built on clock wire values from its routed extraction (trunk resistance
# and capacitance per um on Metal4 and Metal5, then the leaves'), in the
# kilohm and picofarad units of the platform's wire values. At routing each
# level's register clock sinks are brought into a window of arrivals of the
# given width, in ns, moving a sink at most the reach, in um, to another
# leaf. The widths stay 6 and 30 ps under release 1.0's whole-tree skew.
CLOCK_BALANCE ?=
phasemeter_CTS_CLOCK_WIRES := 3.9E-04 1.45E-04 7.8E-04 1.26E-04
quadrant_CLOCK_BALANCE_WINDOW := 0.095
phasemeter_CLOCK_BALANCE_WINDOW := 0.200
CLOCK_BALANCE_REACH := 100
clock_balance_env = $(if $(filter 1,$(CLOCK_BALANCE)),CTS_CLOCK_WIRES="$($(1)_CTS_CLOCK_WIRES)" CLOCK_BALANCE_WINDOW=$($(1)_CLOCK_BALANCE_WINDOW) CLOCK_BALANCE_REACH=$(CLOCK_BALANCE_REACH))

# Levels whose trunk cells get room before the trunk plan, the clock roots
# beside their pins, repeaters on a root net longer than 1,200 um (release
# 2.2) and free sites beside every trunk cell (the low-power releases' top);
# unset, the tree builder's places stay
TRUNK_ROOM ?=
export TRUNK_ROOM

# Spare islands made at placement when SPARE_ISLANDS is 1 (releases 2.0 to 2.2).
# Unset, the place stage's inputs and settings are those of release 1.0.
SPARE_ISLAND_SCRIPTS = $(if $(filter 1,$(SPARE_ISLANDS)),flow/spare_islands.tcl flow/spare_lattice.py flow/spare_plan.py scripts/def_layout.py)
place_SETTINGS = $(if $(filter 1,$(SPARE_ISLANDS)),$(SPARE_RADIUS_CONTROL) $(SPARE_RADIUS_DATAPATH))

# The top keeps more hold in hand at its SRAMs' data pins, which need about
# 0.37 ns at fast: sign-off's extraction and timer gave one of them 28 ps
# less than the route stage's repair had aimed for
$(BUILD)/phasemeter/route.sha $(BUILD)/phasemeter/route.odb: private ROUTED_HOLD_MARGIN := 0.1

QUADRANT_UTILIZATION := 0.54
# Partition height over width. The plan gives 1.475 (718 x 1059 um). The
# 2:1 die, four partitions and 40 um channels fix the band's height, and
# from the synthesized areas 1.355 starts the band at 52%.
QUADRANT_ASPECT := 1.355
TOP_UTILIZATION := 0.52
CHANNEL_MAX := 40
CORE_MARGIN := 3.36
MACRO_HALO := 10
PARTITION_HALO := 2
ROW_CUT := 4

export QUADRANT_UTILIZATION QUADRANT_ASPECT TOP_UTILIZATION CHANNEL_MAX
export CORE_MARGIN MACRO_HALO PARTITION_HALO ROW_CUT
export QUADRANT_VIEW_DIR := $(VIEW_DIR)
export QUADRANT_VIEW_LIB := $(VIEW_DIR)/quadrant_slow.lib
export QUADRANT_VIEW_LEF := $(VIEW_DIR)/quadrant.lef
QUADRANT_GDS := $(QUADRANT_DIR)/final/quadrant.gds
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

# Environment of one level's steps
level_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FUNC=constraints/$(1).func.sdc \
	SRAM_MACROS="$($(1)_SRAM_MACROS)" SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) \
	SCAN_CHAINS="$($(1)_SCAN_CHAINS)" PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	LAYER_ADJUSTMENTS="$($(1)_LAYER_ADJUSTMENTS)" OUTLINE_DEF=$(call outline_file,$(1)) $(call clock_balance_env,$(1))

# A level laid out inside a released outline takes its die area and pins
# from the extract in OUTLINE_DIR
OUTLINE_DIR ?=
outline_file = $(if $(OUTLINE_DIR),$(OUTLINE_DIR)/$(1).def)

# Settings that every step's hash covers
SETTINGS = $(THREADS) $(QUADRANT_UTILIZATION) $(QUADRANT_ASPECT) $(TOP_UTILIZATION) \
	$(CHANNEL_MAX) $(CORE_MARGIN) $(MACRO_HALO) $(PARTITION_HALO) $(ROW_CUT)

# A step reruns only when the hash of its inputs changes. The hash file is
# rewritten only then, so its date follows content, not the inputs' dates.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo "$(SETTINGS) $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

LAYOUT_STAGES := floorplan scan_swap macros pins pdn place cts trunks route

# Synthesis, floorplan to placement, for one level
define level_rules
$(BUILD)/$(1)/synth.sha: FORCE $(3)
	$$(call input_hash,tools/synth.tcl $(2) constraints/$(1).func.sdc constraints/grade.tcl $(3),$$($(1)_SRAM_MACROS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@echo "synth: $(1)"
	$(call level_env,$(1)) RTL_FILES="$(2)" $$(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(BUILD)/$(1)/synth.log || true

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v $(3) FORCE
	$$(call input_hash,flow/floorplan.tcl flow/load.tcl constraints/$(1).func.sdc constraints/grade.tcl $$< $(3) $(call outline_file,$(1)),$$($(1)_SIGNAL_LAYERS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	@echo "floorplan: $(1)"
	$(call level_env,$(1)) STAGE_INPUT=$(BUILD)/$(1)/synth.v $$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -20 $(BUILD)/$(1)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(BUILD)/$(1)/floorplan.log
endef

# One layout step reads the previous step's checkpoint
define layout_rules
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3).odb FORCE
	$$(call input_hash,flow/$(2).tcl flow/load.tcl $(if $(filter place,$(2)),flow/scan_stitch.tcl flow/clock_root.tcl $$(SPARE_ISLAND_SCRIPTS)) $(if $(filter trunks,$(2)),flow/trunk_plan.py flow/trunk_wiring.tcl) $(if $(filter pins,$(2)),$(call outline_file,$(1))) $(if $(filter route,$(2)),flow/trunk_wiring.tcl flow/clock_balance.tcl $(ROUTED_REPAIR) $(BUILD)/$(1)/trunks.plan) constraints/$(1).func.sdc constraints/grade.tcl $$< $(4),$$($(1)_SCAN_CHAINS) $$($(1)_PLACE_DENSITY) $$($(1)_SIGNAL_LAYERS) $(if $(filter route,$(2)),$$($(1)_LAYER_ADJUSTMENTS)) $$($(2)_SETTINGS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "$(2): $(1)"
	$(call level_env,$(1)) STAGE_INPUT=$(BUILD)/$(1)/$(3).odb $$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { grep -E "^$(2):|ERROR|Error" $(BUILD)/$(1)/$(2).log | tail -30; exit 1; }
	@grep -E "^$(2):" $(BUILD)/$(1)/$(2).log || true
endef

TOP_VIEWS := $(VIEW_DIR)/quadrant_slow.lib $(VIEW_DIR)/quadrant_typ.lib $(VIEW_DIR)/quadrant_fast.lib $(QUADRANT_VIEW_LEF)

$(eval $(call level_rules,quadrant,$(QUADRANT_RTL),))
$(eval $(call level_rules,phasemeter,$(PHASEMETER_RTL),$(TOP_VIEWS)))
$(eval $(call layout_rules,quadrant,scan_swap,floorplan,))
$(eval $(call layout_rules,quadrant,macros,scan_swap,))
$(eval $(call layout_rules,quadrant,pins,macros,))
$(eval $(call layout_rules,quadrant,pdn,pins,))
$(eval $(call layout_rules,quadrant,place,pdn,))
$(eval $(call layout_rules,quadrant,cts,place,))
$(eval $(call layout_rules,quadrant,trunks,cts,))
$(eval $(call layout_rules,quadrant,route,trunks,))
$(eval $(call layout_rules,phasemeter,scan_swap,floorplan,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,macros,scan_swap,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,pins,macros,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,pdn,pins,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,place,pdn,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,cts,place,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,trunks,cts,$(TOP_VIEWS)))
$(eval $(call layout_rules,phasemeter,route,trunks,$(TOP_VIEWS)))

# Layout stream, from the routed DEF and the cells' own layouts
define stream_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/route.odb scripts/stream_gds.py $(2)
	@echo "gds: $(1)"
	$(call level_env,$(1)) $(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/$(1)/final/$(1).def $$@ $(2) > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/$(1)/gds.log
endef

$(eval $(call stream_rules,quadrant,))
$(eval $(call stream_rules,phasemeter,$(QUADRANT_VIEW_LEF) $(QUADRANT_GDS)))

# Quadrant abstract and timing views for the top, from the routed
# partition, one corner a session
$(VIEW_DIR)/views.sha: $(QUADRANT_DIR)/route.odb FORCE
	$(call input_hash,flow/views.tcl flow/load.tcl constraints/quadrant.func.sdc constraints/grade.tcl $<)

$(VIEW_DIR)/quadrant_%.lib: $(VIEW_DIR)/views.sha
	@echo "views: quadrant $*"
	$(call level_env,quadrant) STAGE_INPUT=$(QUADRANT_DIR)/route.odb VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	@grep "^views:" $(VIEW_DIR)/views_$*.log || true

$(QUADRANT_VIEW_LEF): $(QUADRANT_VIEW_LIB)

# Design descriptions of release 1.0's frozen sources for sign-off
RELEASE_1_0_DESIGNS := $(BUILD)/release_1_0

$(RELEASE_1_0_DESIGNS)/%.json: $(RELEASE_1_0)/designs/%.json eco/design_json.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/design_json.py $(RELEASE_1_0) $* $@

# Release 1.1: a functional ECO on the routed layouts of release 1.0
#
# The RTL and testbench change stands as patches in eco/, applied to a copy
# of the sources. The patched RTL is synthesized alone, and the ECO stage of
# each level takes only the difference into that level's routed database.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/atomic_writes.patch
ECO_COPIED := rtl tb model tests designs
ECO_QUADRANT_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(QUADRANT_RTL))
ECO_PHASEMETER_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(PHASEMETER_RTL))
ECO_QUADRANT_DIR := $(ECO_DIR)/quadrant
ECO_PHASEMETER_DIR := $(ECO_DIR)/phasemeter
ECO_VIEW_DIR := $(ECO_QUADRANT_DIR)/views
ECO_TOP_VIEWS := $(ECO_VIEW_DIR)/quadrant_slow.lib $(ECO_VIEW_DIR)/quadrant_typ.lib $(ECO_VIEW_DIR)/quadrant_fast.lib $(ECO_VIEW_DIR)/quadrant.lef
ECO_SOURCES = $(shell find $(addprefix $(RELEASE_1_0)/,$(ECO_COPIED)) -type f | sort)

# The copy follows the patches and sources alone, whatever the thread count
$(ECO_SRC)/patch.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $@ changed"; fi

$(ECO_SRC)/applied: $(ECO_SRC)/patch.sha
	@echo "eco: applying $(ECO_PATCHES)"
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) && mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(RELEASE_1_0)/,$(ECO_COPIED)) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

$(ECO_QUADRANT_RTL) $(ECO_PHASEMETER_RTL): $(ECO_SRC)/applied

# Design descriptions of the patched sources for sign-off
$(ECO_SRC)/%.eco.json: $(ECO_SRC)/applied eco/design_json.py
	$(PYTHON_EXE) eco/design_json.py $(ECO_SRC) $* $@

# Liberty that the plan reads for cell functions and macro pins
eco_liberty = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$($(1)_SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	$(if $(filter phasemeter,$(1)),$(ECO_VIEW_DIR)/quadrant_slow.lib)

# Environment of one level's ECO steps, the released build as their start
eco_env = $(call level_env,$(1)) LEVEL_DIR=$(ECO_DIR)/$(1) RELEASE_DIR=$(BUILD)/$(1) \
	QUADRANT_VIEW_DIR=$(ECO_VIEW_DIR) QUADRANT_VIEW_LIB=$(ECO_VIEW_DIR)/quadrant_slow.lib \
	QUADRANT_VIEW_LEF=$(ECO_VIEW_DIR)/quadrant.lef

# Synthesis of the patched RTL, plan and ECO stage of one level
define eco_rules
$(ECO_DIR)/$(1)/synth.sha: $(ECO_SRC)/applied $(3) FORCE
	$$(call input_hash,tools/synth.tcl $(2) constraints/$(1).func.sdc constraints/grade.tcl $(3),$$($(1)_SRAM_MACROS))

$(ECO_DIR)/$(1)/synth.v: $(ECO_DIR)/$(1)/synth.sha
	@echo "eco synth: $(1)"
	$(call eco_env,$(1)) RTL_FILES="$(2)" $$(SYNTH_RUN) > $(ECO_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/synth.log; exit 1; }

$(ECO_DIR)/$(1)/eco.plan: $(ECO_DIR)/$(1)/synth.v $(BUILD)/$(1)/route.odb flow/eco_plan.py scripts/netlist.py $(3)
	@echo "eco plan: $(1)"
	$(call eco_env,$(1)) $(PYTHON_EXE) flow/eco_plan.py $(BUILD)/$(1)/final/$(1).v $$< $$@ $$(call eco_liberty,$(1)) > $(ECO_DIR)/$(1)/plan.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/plan.log; exit 1; }
	@grep "^eco_plan:" $(ECO_DIR)/$(1)/plan.log

$(ECO_DIR)/$(1)/eco.sha: $(ECO_DIR)/$(1)/eco.plan $(BUILD)/$(1)/route.odb FORCE
	$$(call input_hash,flow/eco.tcl flow/load.tcl flow/trunk_wiring.tcl flow/trunk_plan.py flow/clock_root.tcl $(ROUTED_REPAIR) $(BUILD)/$(1)/trunks.plan constraints/$(1).func.sdc constraints/grade.tcl $$(filter-out FORCE,$$^) $(3),$$($(1)_SIGNAL_LAYERS) $$(route_SETTINGS))

$(ECO_DIR)/$(1)/route.odb: $(ECO_DIR)/$(1)/eco.sha
	@echo "eco: $(1)"
	$(call eco_env,$(1)) STAGE_INPUT=$(BUILD)/$(1)/route.odb ECO_PLAN=$(ECO_DIR)/$(1)/eco.plan \
		TRUNK_PLAN=$(BUILD)/$(1)/trunks.plan $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/$(1)/eco.log 2>&1 || { grep -E "^eco:|ERROR|Error" $(ECO_DIR)/$(1)/eco.log | tail -30; exit 1; }
	@grep -E "^eco:" $(ECO_DIR)/$(1)/eco.log || true

$(ECO_DIR)/$(1)/final/$(1).gds: $(ECO_DIR)/$(1)/route.odb scripts/stream_gds.py $(4)
	@echo "eco gds: $(1)"
	$(call eco_env,$(1)) $(PYTHON_EXE) scripts/stream_gds.py $(ECO_DIR)/$(1)/final/$(1).def $$@ $(4) > $(ECO_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_DIR)/$(1)/gds.log
endef

$(eval $(call eco_rules,quadrant,$(ECO_QUADRANT_RTL),,))
$(eval $(call eco_rules,phasemeter,$(ECO_PHASEMETER_RTL),$(ECO_TOP_VIEWS),$(ECO_VIEW_DIR)/quadrant.lef $(ECO_QUADRANT_DIR)/final/quadrant.gds))

# Views of the partition after its ECO, one corner a session
$(ECO_VIEW_DIR)/views.sha: $(ECO_QUADRANT_DIR)/route.odb FORCE
	$(call input_hash,flow/views.tcl flow/load.tcl constraints/quadrant.func.sdc constraints/grade.tcl $<)

$(ECO_VIEW_DIR)/quadrant_%.lib: $(ECO_VIEW_DIR)/views.sha
	@echo "eco views: quadrant $*"
	$(call eco_env,quadrant) STAGE_INPUT=$(ECO_QUADRANT_DIR)/route.odb VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(ECO_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$*.log; exit 1; }

$(ECO_VIEW_DIR)/quadrant.lef: $(ECO_VIEW_DIR)/quadrant_slow.lib

.PHONY: eco-source eco-quadrant eco-phasemeter eco
eco-source: $(ECO_SRC)/applied $(ECO_SRC)/quadrant.eco.json $(ECO_SRC)/phasemeter.eco.json
eco-quadrant: $(ECO_QUADRANT_DIR)/final/quadrant.gds $(ECO_TOP_VIEWS)
eco-phasemeter: $(ECO_PHASEMETER_DIR)/final/phasemeter.gds
eco: eco-quadrant eco-phasemeter

# Release 1.2: spare-cell islands in release 1.1's routed layouts
#
# flow/spare_plan.py places islands of spare cells and their tie cells in
# the fill space of each level's released layout, and flow/spares.tcl makes
# them, routes only their tie nets and fills the rows again. The partition
# comes first; the top reads the partition's views after its spares.
SPARE_DIR := $(BUILD)/spares
SPARE_QUADRANT_DIR := $(SPARE_DIR)/quadrant
SPARE_PHASEMETER_DIR := $(SPARE_DIR)/phasemeter
SPARE_VIEW_DIR := $(SPARE_QUADRANT_DIR)/views
SPARE_TOP_VIEWS := $(SPARE_VIEW_DIR)/quadrant_slow.lib $(SPARE_VIEW_DIR)/quadrant_typ.lib $(SPARE_VIEW_DIR)/quadrant_fast.lib $(SPARE_VIEW_DIR)/quadrant.lef
# Radii of the plan ("Spare cells" in the specification), in um
SPARE_RADIUS_CONTROL := 100
SPARE_RADIUS_DATAPATH := 200
export SPARE_RADIUS_CONTROL SPARE_RADIUS_DATAPATH
SPARE_SCRIPTS := flow/spares.tcl flow/spare_plan.py flow/spare_route.tcl flow/tie_routes.py scripts/def_layout.py

# LEFs that the plan and the coverage check read
spare_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$($(1)_SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	$(if $(filter phasemeter,$(1)),$(SPARE_VIEW_DIR)/quadrant.lef)

spare_env = $(call level_env,$(1)) LEVEL_DIR=$(SPARE_DIR)/$(1) \
	QUADRANT_VIEW_DIR=$(SPARE_VIEW_DIR) QUADRANT_VIEW_LIB=$(SPARE_VIEW_DIR)/quadrant_slow.lib \
	QUADRANT_VIEW_LEF=$(SPARE_VIEW_DIR)/quadrant.lef

# The spare stage of one level on release 1.1's routed database; the
# comparison of every released net's wiring follows it
define spare_rules
$(SPARE_DIR)/$(1)/spares.sha: $(ECO_DIR)/$(1)/route.odb $(2) FORCE
	$$(call input_hash,$(SPARE_SCRIPTS) flow/route_changes.py flow/load.tcl flow/trunk_wiring.tcl $(BUILD)/$(1)/trunks.plan constraints/$(1).func.sdc constraints/grade.tcl $(ECO_DIR)/$(1)/route.odb $(ECO_DIR)/$(1)/final/$(1).def $(2),$$($(1)_SIGNAL_LAYERS) $(SPARE_RADIUS_CONTROL) $(SPARE_RADIUS_DATAPATH))

$(SPARE_DIR)/$(1)/route.odb: $(SPARE_DIR)/$(1)/spares.sha
	@echo "spares: $(1)"
	$(call spare_env,$(1)) STAGE_INPUT=$(ECO_DIR)/$(1)/route.odb RELEASE_DEF=$(ECO_DIR)/$(1)/final/$(1).def \
		TRUNK_PLAN=$(BUILD)/$(1)/trunks.plan SPARE_PLAN=$(SPARE_DIR)/$(1)/spares.plan SPARE_LEFS="$$(call spare_lefs,$(1))" \
		$(PNR_RUN) flow/spares.tcl > $(SPARE_DIR)/$(1)/spares.log 2>&1 || { grep -E "^spares:|ERROR|Error" $(SPARE_DIR)/$(1)/spares.log | tail -30; exit 1; }
	@grep -E "^spares:" $(SPARE_DIR)/$(1)/spares.log || true
	$(PYTHON_EXE) flow/route_changes.py $(ECO_DIR)/$(1)/final/$(1).def $(SPARE_DIR)/$(1)/final/$(1).def > $(SPARE_DIR)/$(1)/route_changes.log 2>&1 || { tail -20 $(SPARE_DIR)/$(1)/route_changes.log; exit 1; }
	@tail -1 $(SPARE_DIR)/$(1)/route_changes.log

$(SPARE_DIR)/$(1)/final/$(1).def $(SPARE_DIR)/$(1)/final/$(1).v: $(SPARE_DIR)/$(1)/route.odb ;

$(SPARE_DIR)/$(1)/final/$(1).gds: $(SPARE_DIR)/$(1)/route.odb scripts/stream_gds.py $(3)
	@echo "spares gds: $(1)"
	$(call spare_env,$(1)) $(PYTHON_EXE) scripts/stream_gds.py $(SPARE_DIR)/$(1)/final/$(1).def $$@ $(3) > $(SPARE_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/$(1)/gds.log; exit 1; }
	@grep "^gds:" $(SPARE_DIR)/$(1)/gds.log
endef

$(eval $(call spare_rules,quadrant,,))
$(eval $(call spare_rules,phasemeter,$(SPARE_TOP_VIEWS),$(SPARE_VIEW_DIR)/quadrant.lef $(SPARE_QUADRANT_DIR)/final/quadrant.gds))

# Views of the partition after its spares, one corner a session
$(SPARE_VIEW_DIR)/views.sha: $(SPARE_QUADRANT_DIR)/route.odb FORCE
	$(call input_hash,flow/views.tcl flow/load.tcl constraints/quadrant.func.sdc constraints/grade.tcl $<)

$(SPARE_VIEW_DIR)/quadrant_%.lib: $(SPARE_VIEW_DIR)/views.sha
	@echo "spares views: quadrant $*"
	$(call spare_env,quadrant) STAGE_INPUT=$(SPARE_QUADRANT_DIR)/route.odb VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(SPARE_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(SPARE_VIEW_DIR)/views_$*.log; exit 1; }

$(SPARE_VIEW_DIR)/quadrant.lef: $(SPARE_VIEW_DIR)/quadrant_slow.lib

.PHONY: spares-quadrant spares-phasemeter spares
spares-quadrant: $(SPARE_QUADRANT_DIR)/final/quadrant.gds $(SPARE_TOP_VIEWS)
spares-phasemeter: $(SPARE_PHASEMETER_DIR)/final/phasemeter.gds
spares: spares-quadrant spares-phasemeter

# Spare coverage of each level's layout against the plan's radii, with the
# specification's open items from signoff/pending
.PHONY: spare-coverage spare-coverage-quadrant spare-coverage-phasemeter spare-coverage-fails
spare_coverage = $(PYTHON_EXE) scripts/spare_coverage.py $(1) $(2) $(3) --pending signoff/pending --name $(1)_spares $(call spare_lefs,$(1))

spare-coverage-quadrant: spares-quadrant
	@mkdir -p $(CHECK_DIR)/spares
	$(call spare_coverage,quadrant,$(SPARE_QUADRANT_DIR)/final/quadrant.def,$(CHECK_DIR)/spares/quadrant_coverage.rpt)

spare-coverage-phasemeter: spares-phasemeter
	@mkdir -p $(CHECK_DIR)/spares
	$(call spare_coverage,phasemeter,$(SPARE_PHASEMETER_DIR)/final/phasemeter.def,$(CHECK_DIR)/spares/phasemeter_coverage.rpt)

spare-coverage: spare-coverage-quadrant spare-coverage-phasemeter

# The spares that release 1.3 leaves at the top, beside release 1.2's partition
.PHONY: metal-coverage
metal-coverage: metal spare-coverage-quadrant
	@mkdir -p $(CHECK_DIR)/metal
	$(PYTHON_EXE) scripts/spare_coverage.py phasemeter $(METAL_PHASEMETER_DIR)/final/phasemeter.def $(CHECK_DIR)/metal/phasemeter_coverage.rpt \
		--pending signoff/pending --name phasemeter_metal --used $(METAL_PHASEMETER_DIR)/metal.plan $(call spare_lefs,phasemeter)

# The partition's layout with one island taken out must fail, and the
# check must name that island
spare-coverage-fails: spares-quadrant
	@mkdir -p $(CHECK_DIR)/spares_bad
	$(PYTHON_EXE) tests/cases/remove_island.py $(SPARE_QUADRANT_DIR)/final/quadrant.def $(CHECK_DIR)/spares_bad/quadrant.def | tee $(CHECK_DIR)/spares_bad/case.log
	$(call expect_failure,$(call spare_coverage,quadrant,$(CHECK_DIR)/spares_bad/quadrant.def,$(CHECK_DIR)/spares_bad/coverage.rpt),$(CHECK_DIR)/spares_bad/check.log)
	@island=$$(awk '{print $$2}' $(CHECK_DIR)/spares_bad/case.log); \
	grep "FAIL island $$island has 0 " $(CHECK_DIR)/spares_bad/check.log > /dev/null || { echo "spare-coverage-fails: island $$island was not reported"; exit 1; }

# Release 1.3: the answer time limit at the top, in metal alone
#
# The RTL, model and testbench change of eco/answer_limit.patch goes on top
# of release 1.1's patched copy. The logic difference against release 1.2's
# top netlist (eco/answer_limit_delta.sv) is synthesized onto the spare
# kinds, and flow/metal.tcl connects it to release 1.2's spares in the
# routed top. The partition stays that of release 1.2.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/answer_limit.patch
METAL_PHASEMETER_DIR := $(METAL_DIR)/phasemeter
METAL_PHASEMETER_RTL := $(patsubst $(RTL_DIR)/%,$(METAL_SRC)/rtl/%,$(PHASEMETER_RTL))
# Layers that the change may route on, below the top metals
METAL_LAYERS := Metal2-Metal5
# Spare kinds that the difference may use. An island holds two of each gate
# but one mux, XNOR, AND-OR and OR-AND, so the latter two, which synthesis
# would take nine of, are left out to keep the change within five islands.
SPARE_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_tielo

$(METAL_SRC)/patch.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_PATCH) $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $@ changed"; fi

$(METAL_SRC)/applied: $(METAL_SRC)/patch.sha
	@echo "metal: applying $(METAL_PATCH) to release 1.1's copy"
	@rm -rf $(addprefix $(METAL_SRC)/,$(ECO_COPIED)) && mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $(METAL_PATCH)
	@touch $@

$(METAL_PHASEMETER_RTL): $(METAL_SRC)/applied

$(METAL_SRC)/phasemeter.metal.json: $(METAL_SRC)/applied eco/design_json.py
	$(PYTHON_EXE) eco/design_json.py $(METAL_SRC) phasemeter $@

metal_env = $(call level_env,phasemeter) LEVEL_DIR=$(METAL_PHASEMETER_DIR) \
	QUADRANT_VIEW_DIR=$(SPARE_VIEW_DIR) QUADRANT_VIEW_LIB=$(SPARE_VIEW_DIR)/quadrant_slow.lib \
	QUADRANT_VIEW_LEF=$(SPARE_VIEW_DIR)/quadrant.lef

# Synthesis of the patched RTL, for the difference's check and sign-off
$(METAL_PHASEMETER_DIR)/synth.sha: $(METAL_SRC)/applied $(SPARE_TOP_VIEWS) FORCE
	$(call input_hash,tools/synth.tcl $(METAL_PHASEMETER_RTL) constraints/phasemeter.func.sdc constraints/grade.tcl $(SPARE_TOP_VIEWS),$(phasemeter_SRAM_MACROS))

$(METAL_PHASEMETER_DIR)/synth.v: $(METAL_PHASEMETER_DIR)/synth.sha
	@echo "metal synth: phasemeter"
	$(metal_env) RTL_FILES="$(METAL_PHASEMETER_RTL)" $(SYNTH_RUN) > $(METAL_PHASEMETER_DIR)/synth.log 2>&1 || { tail -20 $(METAL_PHASEMETER_DIR)/synth.log; exit 1; }

# The difference on the spare kinds alone
$(METAL_PHASEMETER_DIR)/delta.v: eco/answer_limit_delta.sv constraints/answer_limit_delta.sdc $(DELTA_SCRIPT)
	@mkdir -p $(@D)
	@echo "metal delta: phasemeter"
	SPARE_KINDS="$(SPARE_KINDS)" DELTA_TOP=answer_limit_delta DELTA_RTL=eco/answer_limit_delta.sv DELTA_SDC=constraints/answer_limit_delta.sdc DELTA_NETLIST=$@ \
		$(DELTA_RUN) > $(METAL_PHASEMETER_DIR)/delta.log 2>&1 || { tail -20 $(METAL_PHASEMETER_DIR)/delta.log; exit 1; }

# Plan and stage in rounds: spares at the router's faults are left out of
# the next round's plan, and the stage starts again from release 1.2
METAL_ROUNDS := 4
metal_plan_command = $(PYTHON_EXE) flow/metal_plan.py $(SPARE_PHASEMETER_DIR)/final/phasemeter.def $(METAL_PHASEMETER_DIR)/delta.v \
	eco/answer_limit.bind $(METAL_PHASEMETER_DIR)/synth.v $(METAL_PHASEMETER_DIR)/metal.plan $(METAL_PHASEMETER_DIR)/spare_pairs.txt \
	$(call spare_lefs,phasemeter)

$(METAL_PHASEMETER_DIR)/metal.sha: $(METAL_PHASEMETER_DIR)/delta.v $(METAL_PHASEMETER_DIR)/synth.v eco/answer_limit.bind $(SPARE_PHASEMETER_DIR)/route.odb FORCE
	$(call input_hash,flow/metal_plan.py scripts/def_layout.py scripts/netlist.py flow/metal.tcl flow/load.tcl flow/spare_route.tcl flow/tie_routes.py constraints/phasemeter.func.sdc constraints/grade.tcl $(filter-out FORCE,$^) $(SPARE_PHASEMETER_DIR)/final/phasemeter.def $(SPARE_TOP_VIEWS),$(METAL_LAYERS) $(METAL_ROUNDS))

$(METAL_PHASEMETER_DIR)/route.odb: $(METAL_PHASEMETER_DIR)/metal.sha
	@echo "metal: phasemeter"
	@rm -f $(METAL_PHASEMETER_DIR)/metal_avoid.txt $(METAL_PHASEMETER_DIR)/metal_faulty.txt $(METAL_PHASEMETER_DIR)/plan_*.log $(METAL_PHASEMETER_DIR)/metal_[0-9]*.log
	@touch $(METAL_PHASEMETER_DIR)/metal_avoid.txt
	@for round in $$(seq 1 $(METAL_ROUNDS)); do \
		echo "metal: round $$round"; \
		METAL_AVOID=$(METAL_PHASEMETER_DIR)/metal_avoid.txt $(metal_plan_command) > $(METAL_PHASEMETER_DIR)/plan_$$round.log 2>&1 || { tail -20 $(METAL_PHASEMETER_DIR)/plan_$$round.log; exit 1; }; \
		grep "^metal_plan:" $(METAL_PHASEMETER_DIR)/plan_$$round.log; \
		rm -f $(METAL_PHASEMETER_DIR)/metal_faulty.txt; \
		if $(metal_env) STAGE_INPUT=$(SPARE_PHASEMETER_DIR)/route.odb METAL_PLAN=$(METAL_PHASEMETER_DIR)/metal.plan METAL_LAYERS=$(METAL_LAYERS) \
			$(PNR_RUN) flow/metal.tcl > $(METAL_PHASEMETER_DIR)/metal_$$round.log 2>&1; then \
			grep -E "^metal:" $(METAL_PHASEMETER_DIR)/metal_$$round.log; cp $(METAL_PHASEMETER_DIR)/metal_$$round.log $(METAL_PHASEMETER_DIR)/metal.log; break; \
		fi; \
		grep -E "^metal:|ERROR|Error" $(METAL_PHASEMETER_DIR)/metal_$$round.log | tail -8; \
		if [ ! -s $(METAL_PHASEMETER_DIR)/metal_faulty.txt ] || [ $$round -eq $(METAL_ROUNDS) ]; then exit 1; fi; \
		cat $(METAL_PHASEMETER_DIR)/metal_faulty.txt >> $(METAL_PHASEMETER_DIR)/metal_avoid.txt; \
	done
	$(PYTHON_EXE) flow/route_changes.py $(SPARE_PHASEMETER_DIR)/final/phasemeter.def $(METAL_PHASEMETER_DIR)/final/phasemeter.def \
		$(METAL_PHASEMETER_DIR)/changed_nets.txt > $(METAL_PHASEMETER_DIR)/route_changes.log 2>&1 || { tail -20 $(METAL_PHASEMETER_DIR)/route_changes.log; exit 1; }
	@tail -3 $(METAL_PHASEMETER_DIR)/route_changes.log

$(METAL_PHASEMETER_DIR)/final/phasemeter.def $(METAL_PHASEMETER_DIR)/final/phasemeter.v $(METAL_PHASEMETER_DIR)/spare_pairs.txt \
	$(METAL_PHASEMETER_DIR)/metal.plan: $(METAL_PHASEMETER_DIR)/route.odb ;

$(METAL_PHASEMETER_DIR)/final/phasemeter.gds: $(METAL_PHASEMETER_DIR)/route.odb scripts/stream_gds.py $(SPARE_VIEW_DIR)/quadrant.lef $(SPARE_QUADRANT_DIR)/final/quadrant.gds
	@echo "metal gds: phasemeter"
	$(metal_env) $(PYTHON_EXE) scripts/stream_gds.py $(METAL_PHASEMETER_DIR)/final/phasemeter.def $@ $(SPARE_VIEW_DIR)/quadrant.lef $(SPARE_QUADRANT_DIR)/final/quadrant.gds > $(METAL_PHASEMETER_DIR)/gds.log 2>&1 || { tail -20 $(METAL_PHASEMETER_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(METAL_PHASEMETER_DIR)/gds.log

# The checks read the partition of release 1.2 beside the changed top
$(METAL_DIR)/quadrant: | $(SPARE_QUADRANT_DIR)/route.odb
	@mkdir -p $(METAL_DIR)
	ln -sfn ../spares/quadrant $@

# The netlist for the equivalence proof, the used spare flops named as the
# patched netlist's registers
$(METAL_PHASEMETER_DIR)/final/phasemeter.paired.v: $(METAL_PHASEMETER_DIR)/final/phasemeter.v $(METAL_PHASEMETER_DIR)/spare_pairs.txt scripts/pair_spares.py
	$(PYTHON_EXE) scripts/pair_spares.py $< $(METAL_PHASEMETER_DIR)/spare_pairs.txt $@

# The answer time limit's runs force the quadrants' answer pins, so they
# are built into a bench of their own. They must pass on the mainline RTL
# and on release 1.3's, and each fail on release 1.2's.
ANSWER_RUNS := answer_silent answer_limit answer_broadcast answer_late answer_reset
ANSWER_BENCH_DIR := $(BUILD)/answer_bench
SRAM_BENCH_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(SRAM_MODELS)/$(macro).v)

# Run every answer run on one RTL; $(1) names it, $(2) is its folder, $(3)
# the outcome that each run must have, $(4) the folder of the testbench
# (release 1.3's copy by default)
define answer_bench
	@mkdir -p $(ANSWER_BENCH_DIR)/$(1)
	@printf '%s\n' $(SRAM_BENCH_MODELS) $(addprefix $(2)/,$(ALL_RTL:$(RTL_DIR)/%=rtl/%)) $(or $(4),$(METAL_SRC))/tb/phasemeter_tb.sv > $(ANSWER_BENCH_DIR)/$(1)/files.f
	@failed=0; \
	for run in $(ANSWER_RUNS); do \
		log=$(ANSWER_BENCH_DIR)/$(1)/$$run.log; \
		timeout 600 $(SIM_RUN) phasemeter_tb $(ANSWER_BENCH_DIR)/$(1)/files.f $(SIM_ZERO_START) $(SIM_DEFINE)ANSWER_PINS \
			$(SIM_INCDIR)$(or $(4),$(METAL_SRC))/tb +test=$$run > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then outcome=PASS; else outcome=FAIL; fi; \
		echo "answer-bench: $(1) $$run $$outcome (exit status $$status), log $$log"; \
		[ $$outcome = $(3) ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: answer-bench answer-bench-fails answer-bench-lp
answer-bench-lp:
	$(call answer_bench,mainline,.,PASS,.)

answer-bench: metal-source
	$(call answer_bench,release_1_3,$(METAL_SRC),PASS)

answer-bench-fails: metal-source
	$(call answer_bench,release_1_2,$(ECO_SRC),FAIL)

# The runs of release 2.0's faults reach into the RTL, so they are built
# into a bench of their own with RTL_PROBES and cannot run on a netlist. Each must
# pass on the mainline RTL and fail on its own check on release 2.0's RTL,
# which the patch restores in a copy of rtl/. ERROR is a crash or a failure
# of another check, and TIMEOUT a run stopped by its watchdog or time-out.
FAULT_RUNS := response_bound reset_coefficient_write reset_sine_write reset_code_write reset_refused_write
FAULT_BENCH_DIR := $(BUILD)/fault_bench
FAULT_RTL := $(foreach level,common quadrant phasemeter,$(sort $(wildcard rtl/$(level)/*.sv)))
RELEASE_2_0_PATCH := tests/cases/release_2_0_rtl.patch

# Run every fault run on one RTL; $(1) names it, $(2) is the folder that
# holds its rtl/, $(3) the outcome that each run must have
define fault_bench
	@mkdir -p $(FAULT_BENCH_DIR)/$(1)
	@printf '%s\n' $(SRAM_BENCH_MODELS) $(addprefix $(2)/,$(FAULT_RTL)) tb/phasemeter_tb.sv > $(FAULT_BENCH_DIR)/$(1)/files.f
	@failed=0; \
	for run in $(FAULT_RUNS); do \
		log=$(FAULT_BENCH_DIR)/$(1)/$$run.log; \
		case $$run in response_bound) check="no response to the read";; *) check="before the next rising edge";; esac; \
		start=$$(date +%s%N); \
		timeout 300 $(SIM_RUN) phasemeter_tb $(FAULT_BENCH_DIR)/$(1)/files.f $(SIM_ZERO_START) $(SIM_DEFINE)RTL_PROBES \
			$(SIM_INCDIR)tb +test=$$run > $$log 2>&1; \
		status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		if [ $$status -eq 124 ] || grep -q "^watchdog expired" $$log; then outcome=TIMEOUT; \
		elif [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then outcome=PASS; \
		elif grep -q "^FAIL cycle [0-9]*: .*$$check" $$log; then outcome=FAIL; \
		else outcome=ERROR; fi; \
		echo "fault-bench: $(1) $$run $$outcome in $$((tenths / 10)).$$((tenths % 10)) s (exit status $$status), log $$log"; \
		[ $$outcome = $(3) ] || failed=1; \
	done; \
	exit $$failed
endef

# The patch is generated by make release-2.0-patch from git, as the
# difference from rtl/ back to release 2.0's RTL (77d22c1). Make it again
# with every change of rtl/, since it is applied without fuzz.
.PHONY: fault-bench fault-bench-fails release-2.0-patch
release-2.0-patch:
	{ echo "Generated by make release-2.0-patch (git diff -R 77d22c1 -- rtl), do not edit"; \
		git diff --no-color --no-ext-diff --src-prefix=b/ --dst-prefix=a/ -R 77d22c1 -- rtl; } > $(RELEASE_2_0_PATCH)

fault-bench:
	$(call fault_bench,mainline,.,PASS)

fault-bench-fails: $(RELEASE_2_0_PATCH)
	@rm -rf $(FAULT_BENCH_DIR)/release_2_0/rtl
	@mkdir -p $(FAULT_BENCH_DIR)/release_2_0
	cp -r rtl $(FAULT_BENCH_DIR)/release_2_0/rtl
	cd $(FAULT_BENCH_DIR)/release_2_0 && patch -p1 --fuzz=0 --quiet < $(CURDIR)/$(RELEASE_2_0_PATCH)
	$(call fault_bench,release_2_0,$(FAULT_BENCH_DIR)/release_2_0,FAIL)

.PHONY: metal-source metal
metal-source: $(METAL_SRC)/applied $(METAL_SRC)/phasemeter.metal.json
metal: $(METAL_PHASEMETER_DIR)/final/phasemeter.gds $(METAL_PHASEMETER_DIR)/final/phasemeter.paired.v $(METAL_DIR)/quadrant

# Releases 2.0 to 2.2: the low-power revision of both levels
#
# The mainline RTL is laid out anew by the project's flow in build/lp/,
# inside the die area and pins of release 1.2's partition and release 1.3's
# top (flow/outline/, written by scripts/outline_extract.py from those
# routed layouts). A make of its own runs the level rules there, with the
# spare islands made at placement (SPARE_ISLANDS=1).
LP_DIR := $(BUILD)/lp
LP_MAKE = $(MAKE) BUILD=$(LP_DIR) RTL_DIR=rtl OUTLINE_DIR=flow/outline SPARE_ISLANDS=1 TRUNK_ROOM=phasemeter CLOCK_BALANCE=1 SIGNOFF_FULL=$(LP_DIR)/signoff_full \
	HANDOFF=$(HANDOFF) CHECK_DIR=$(CHECK_DIR)/lp CHECK_LAYOUTS= CHECK_HANDOFF= \
	RELEASE=2.2 RELEASE_LAYOUT="Both levels are laid out anew from the low-power RTL, inside the outline and pins of release 1.3."

quadrant_lp_SIGNOFF_FILES = designs/quadrant.json $(QUADRANT_DIR)/synth.v \
	$(QUADRANT_DIR)/final/quadrant.def $(QUADRANT_GDS)
phasemeter_lp_SIGNOFF_FILES = designs/phasemeter.json $(PHASEMETER_DIR)/synth.v \
	$(PHASEMETER_DIR)/final/phasemeter.def $(PHASEMETER_DIR)/final/phasemeter.gds \
	$(TOP_VIEWS) $(QUADRANT_GDS) $(SIGNOFF_FULL)/quadrant_lp/report.json

.PHONY: lp-placed lp-routed lp-signoff-quadrant lp-signoff-phasemeter lp-release-quadrant lp-release-phasemeter
lp-placed:
	$(LP_MAKE) placed

lp-routed:
	$(LP_MAKE) routed

lp-signoff-quadrant:
	$(LP_MAKE) signoff-quadrant_lp

lp-signoff-phasemeter:
	$(LP_MAKE) signoff-phasemeter_lp

lp-release-quadrant:
	$(LP_MAKE) release-quadrant_lp

lp-release-phasemeter:
	$(LP_MAKE) release-phasemeter_lp

# Spare coverage of the mainline layouts against the plan's radii, with
# the specification's open items from signoff/pending
lp_spare_lefs = $(filter-out $(SPARE_VIEW_DIR)/quadrant.lef,$(call spare_lefs,$(1))) \
	$(if $(filter phasemeter,$(1)),$(LP_DIR)/quadrant/views/quadrant.lef)
lp_spare_coverage = $(PYTHON_EXE) scripts/spare_coverage.py $(1) $(2) $(3) --pending signoff/pending --name $(1)_lp $(call lp_spare_lefs,$(1))

.PHONY: lp-coverage lp-coverage-fails
lp-coverage: lp-routed
	@mkdir -p $(CHECK_DIR)/lp/spares
	$(call lp_spare_coverage,quadrant,$(LP_DIR)/quadrant/final/quadrant.def,$(CHECK_DIR)/lp/spares/quadrant_coverage.rpt)
	$(call lp_spare_coverage,phasemeter,$(LP_DIR)/phasemeter/final/phasemeter.def,$(CHECK_DIR)/lp/spares/phasemeter_coverage.rpt)

# The partition's layout with one island taken out must fail, naming it
lp-coverage-fails: lp-routed
	@mkdir -p $(CHECK_DIR)/lp/spares_bad
	$(PYTHON_EXE) tests/cases/remove_island.py $(LP_DIR)/quadrant/final/quadrant.def $(CHECK_DIR)/lp/spares_bad/quadrant.def | tee $(CHECK_DIR)/lp/spares_bad/case.log
	$(call expect_failure,$(call lp_spare_coverage,quadrant,$(CHECK_DIR)/lp/spares_bad/quadrant.def,$(CHECK_DIR)/lp/spares_bad/coverage.rpt),$(CHECK_DIR)/lp/spares_bad/check.log)
	@island=$$(awk '{print $$2}' $(CHECK_DIR)/lp/spares_bad/case.log); \
	grep "FAIL island $$island has 0 " $(CHECK_DIR)/lp/spares_bad/check.log > /dev/null || { echo "lp-coverage-fails: island $$island was not reported"; exit 1; }

# Pictures of the mainline's routed levels, the spare islands marked
.PHONY: lp-pictures
lp-pictures: lp-routed
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(LP_DIR)/quadrant/final/quadrant.def runs/images/power_quadrant.png --mark '^spare_' --width 400
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(LP_DIR)/phasemeter/final/phasemeter.def runs/images/power_phasemeter.png \
		--lef $(LP_DIR)/quadrant/views/quadrant.lef --mark '^spare_' --width 800

# The mainline's power by kind, unit, bank, SRAM and clock network against
# release 1.3's, from both levels' sign-off folders
LP_POWER := $(LP_DIR)/power

.PHONY: lp-power
lp-power:
	@mkdir -p $(LP_POWER)
	$(PYTHON_EXE) scripts/power_breakdown.py breakdown $(LP_DIR)/signoff_full/quadrant_lp --output $(LP_POWER)/quadrant_lp.rst \
		--run "release 2.2" --title "Partition quadrant, release 2.2"
	$(PYTHON_EXE) scripts/power_breakdown.py breakdown $(LP_DIR)/signoff_full/phasemeter_lp --output $(LP_POWER)/phasemeter_lp.rst \
		--run "release 2.2" --title "Top phasemeter, release 2.2" --depth 2 --partition quadrant=$(LP_DIR)/signoff_full/quadrant_lp
	$(PYTHON_EXE) scripts/power_breakdown.py compare runs/power_baseline/quadrant_spares.json $(LP_POWER)/quadrant_lp.json --output $(LP_POWER)/quadrant_compare.rst
	$(PYTHON_EXE) scripts/power_breakdown.py compare runs/power_baseline/phasemeter_metal.json $(LP_POWER)/phasemeter_lp.json --output $(LP_POWER)/phasemeter_compare.rst

# Each release's sources against the checksums recorded from its release
# build: release 1.0's frozen copy, and the patched copies of releases 1.1
# (which release 1.2 keeps) and 1.3
RELEASE_SOURCES = 1.0=$(RELEASE_1_0) 1.1=$(ECO_SRC) 1.3=$(METAL_SRC)

.PHONY: release-sources release-sources-fails
release-sources: $(ECO_SRC)/applied $(METAL_SRC)/applied
	$(PYTHON_EXE) scripts/release_sources.py check releases/sources.sha256 $(RELEASE_SOURCES)

# A line added to one of release 1.3's RTL files must fail, naming the file
release-sources-fails: $(METAL_SRC)/applied
	@rm -rf $(CHECK_DIR)/sources_bad && mkdir -p $(CHECK_DIR)/sources_bad
	cp -r $(METAL_SRC)/. $(CHECK_DIR)/sources_bad/
	echo "// changed" >> $(CHECK_DIR)/sources_bad/rtl/phasemeter/config_bus.sv
	$(call expect_failure,$(PYTHON_EXE) scripts/release_sources.py check releases/sources.sha256 1.3=$(CHECK_DIR)/sources_bad,$(CHECK_DIR)/sources_bad/check.log)
	@grep -q "FAIL 1.3/rtl/phasemeter/config_bus.sv changed" $(CHECK_DIR)/sources_bad/check.log || { echo "release-sources-fails: the changed file was not named"; exit 1; }

# Layers of the clock trunks in a routed layout
.PHONY: clock-trunks-quadrant clock-trunks-phasemeter clock-trunks-fails
clock-trunks-quadrant:
	$(PYTHON_EXE) scripts/clock_trunk_report.py $(QUADRANT_DIR)/final/quadrant.def | tee $(QUADRANT_DIR)/clock_trunks.rpt

clock-trunks-phasemeter:
	$(PYTHON_EXE) scripts/clock_trunk_report.py $(PHASEMETER_DIR)/final/phasemeter.def | tee $(PHASEMETER_DIR)/clock_trunks.rpt

# Other wires at the trunk rule's spacing from the trunks
.PHONY: trunk-spacing-quadrant trunk-spacing-phasemeter trunk-spacing-fails
trunk-spacing-quadrant:
	$(PYTHON_EXE) scripts/trunk_spacing.py $(QUADRANT_DIR)/final/quadrant.def | tee $(QUADRANT_DIR)/trunk_spacing.rpt

trunk-spacing-phasemeter:
	$(PYTHON_EXE) scripts/trunk_spacing.py $(PHASEMETER_DIR)/final/phasemeter.def | tee $(PHASEMETER_DIR)/trunk_spacing.rpt

# A signal wire 0.3 um from a trunk must fail
trunk-spacing-fails:
	@mkdir -p $(CHECK_DIR)/spacing_bad
	$(PYTHON_EXE) tests/cases/wire_beside_trunk.py $(QUADRANT_DIR)/final/quadrant.def $(CHECK_DIR)/spacing_bad/quadrant.def
	$(call expect_failure,$(PYTHON_EXE) scripts/trunk_spacing.py $(CHECK_DIR)/spacing_bad/quadrant.def,$(CHECK_DIR)/spacing_bad/check.log)

# One trunk wire moved to Metal3 must fail
clock-trunks-fails:
	@mkdir -p $(CHECK_DIR)/trunk_bad
	$(PYTHON_EXE) tests/cases/trunk_on_metal3.py $(QUADRANT_DIR)/final/quadrant.def $(CHECK_DIR)/trunk_bad/quadrant.def | tee $(CHECK_DIR)/trunk_bad/case.log
	$(call expect_failure,$(PYTHON_EXE) scripts/clock_trunk_report.py $(CHECK_DIR)/trunk_bad/quadrant.def,$(CHECK_DIR)/trunk_bad/check.log)
	@net=$$(awk '{print $$2}' $(CHECK_DIR)/trunk_bad/case.log); \
	grep "exception $$net Metal3 .* wire below Metal4" $(CHECK_DIR)/trunk_bad/check.log || { echo "clock-trunks-fails: the moved wire of $$net was not reported"; exit 1; }

# Pictures of the routed levels for the documents
.PHONY: pictures
pictures:
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(QUADRANT_DIR)/final/quadrant.def doc/images/quadrant.png --width 400
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(PHASEMETER_DIR)/final/phasemeter.def doc/images/phasemeter.png --lef $(QUADRANT_VIEW_LEF) --width 800

# Pictures of the spare layouts, the islands marked
.PHONY: spare-pictures
spare-pictures: spares
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(SPARE_QUADRANT_DIR)/final/quadrant.def runs/images/spares_quadrant.png --mark '^spare_' --width 400
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(SPARE_PHASEMETER_DIR)/final/phasemeter.def runs/images/spares_phasemeter.png --lef $(SPARE_VIEW_DIR)/quadrant.lef --mark '^spare_' --width 800

# The used spares of release 1.3 and the wiring of the nets that it routed
.PHONY: metal-pictures
metal-pictures: metal
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(METAL_PHASEMETER_DIR)/final/phasemeter.def runs/images/metal_phasemeter.png \
		--lef $(SPARE_VIEW_DIR)/quadrant.lef --only-nets $(METAL_PHASEMETER_DIR)/route_nets.txt \
		--mark "^($$(awk '$$1 == "use" {print $$2}' $(METAL_PHASEMETER_DIR)/metal.plan | paste -sd'|'))$$" --around 60 --width 900
	@rm -f runs/images/metal_phasemeter.nets.def

# Checks of the placed floorplan
check_env = $(call level_env,$(1)) STAGE_INPUT=$(2) CHECK_UTILIZATION=$(if $(filter quadrant,$(1)),$(QUADRANT_UTILIZATION),$(TOP_UTILIZATION))

.PHONY: check-quadrant check-phasemeter check-floorplan-fails
check-quadrant: $(QUADRANT_DIR)/place.odb
	$(call check_env,quadrant,$<) $(PNR_RUN) scripts/check_floorplan.tcl

check-phasemeter: $(PHASEMETER_DIR)/place.odb
	$(call check_env,phasemeter,$<) $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on a placement with a turned SRAM and a pin off its edge
check-floorplan-fails: $(QUADRANT_DIR)/place.odb
	@mkdir -p $(QUADRANT_DIR)/bad_case
	$(call level_env,quadrant) LEVEL_DIR=$(QUADRANT_DIR)/bad_case STAGE_INPUT=$< $(PNR_RUN) tests/cases/bad_floorplan.tcl > $(QUADRANT_DIR)/bad_case/make.log 2>&1
	@if $(call check_env,quadrant,$(QUADRANT_DIR)/bad_case/bad.odb) $(PNR_RUN) scripts/check_floorplan.tcl > $(QUADRANT_DIR)/bad_case/check.log 2>&1; then \
		echo "check-floorplan-fails: the bad placement passed"; exit 1; \
	else \
		grep "FAIL" $(QUADRANT_DIR)/bad_case/check.log; echo "check-floorplan-fails: failure detected"; \
	fi

# Level targets
.PHONY: synth-quadrant floorplan-quadrant place-quadrant placed-quadrant views-quadrant
.PHONY: synth-phasemeter floorplan-phasemeter place-phasemeter placed-phasemeter
synth-quadrant: $(QUADRANT_DIR)/synth.v
floorplan-quadrant: $(QUADRANT_DIR)/floorplan.odb
place-quadrant: $(QUADRANT_DIR)/place.odb
placed-quadrant: place-quadrant check-quadrant
views-quadrant: $(VIEW_DIR)/quadrant_slow.lib $(VIEW_DIR)/quadrant_typ.lib $(VIEW_DIR)/quadrant_fast.lib
synth-phasemeter: $(PHASEMETER_DIR)/synth.v
floorplan-phasemeter: $(PHASEMETER_DIR)/floorplan.odb
place-phasemeter: $(PHASEMETER_DIR)/place.odb
placed-phasemeter: place-phasemeter check-phasemeter

cts-quadrant: $(QUADRANT_DIR)/cts.odb
trunks-quadrant: $(QUADRANT_DIR)/trunks.odb
route-quadrant: $(QUADRANT_DIR)/route.odb
gds-quadrant: $(QUADRANT_GDS)
cts-phasemeter: $(PHASEMETER_DIR)/cts.odb
trunks-phasemeter: $(PHASEMETER_DIR)/trunks.odb
route-phasemeter: $(PHASEMETER_DIR)/route.odb
gds-phasemeter: $(PHASEMETER_DIR)/final/phasemeter.gds
.PHONY: cts-quadrant trunks-quadrant route-quadrant gds-quadrant cts-phasemeter trunks-phasemeter route-phasemeter gds-phasemeter

.PHONY: placed routed
placed: placed-quadrant placed-phasemeter
routed: gds-quadrant views-quadrant gds-phasemeter

# Equivalence of the placed netlists with the RTL
.PHONY: equivalence-quadrant equivalence-phasemeter
equivalence-quadrant: $(QUADRANT_DIR)/place.odb
	$(call level_env,quadrant) $(EQUIVALENCE_JOB) quadrant $(QUADRANT_DIR)/place.v $(QUADRANT_DIR)/equivalence $(QUADRANT_RTL)

equivalence-phasemeter: $(PHASEMETER_DIR)/place.odb
	$(call level_env,phasemeter) $(EQUIVALENCE_JOB) phasemeter $(PHASEMETER_DIR)/place.v $(PHASEMETER_DIR)/equivalence $(PHASEMETER_RTL) $(PARTITION_RTL)

# Equivalence of the routed netlists with the RTL, as a project check that
# starts no flow step. Sign-off's RTL comparison leaves the wide products to
# random cycles, and this proof covers them.
.PHONY: equivalence-routed-quadrant equivalence-routed-phasemeter equivalence-fails
equivalence-routed-quadrant:
	$(call level_env,quadrant) $(EQUIVALENCE_JOB) quadrant $(QUADRANT_DIR)/final/quadrant.v $(QUADRANT_DIR)/equivalence_routed $(QUADRANT_RTL)

# A metal-only change names the netlist whose used spare flops carry the
# registers' names
EQUIVALENCE_NETLIST ?= $(PHASEMETER_DIR)/final/phasemeter.v

equivalence-routed-phasemeter:
	$(call level_env,phasemeter) $(EQUIVALENCE_JOB) phasemeter $(EQUIVALENCE_NETLIST) $(PHASEMETER_DIR)/equivalence_routed $(PHASEMETER_RTL) $(PARTITION_RTL)

# One gate swapped deep in the cone of a mixer product bit must fail the
# proof, and the checker must name that gate
EQUIVALENCE_BAD = $(CHECK_DIR)/equivalence_bad

equivalence-fails:
	@mkdir -p $(EQUIVALENCE_BAD)
	$(PYTHON_EXE) tests/cases/product_gate_swap.py $(QUADRANT_DIR)/final/quadrant.v $(EQUIVALENCE_BAD)/quadrant.v 'u_mixer.in_phase_high[15]' | tee $(EQUIVALENCE_BAD)/case.log
	@if $(call level_env,quadrant) $(EQUIVALENCE_JOB) quadrant $(EQUIVALENCE_BAD)/quadrant.v $(EQUIVALENCE_BAD)/equivalence $(QUADRANT_RTL) > $(EQUIVALENCE_BAD)/check.log 2>&1; then \
		echo "equivalence-fails: the swapped gate passed"; exit 1; \
	fi
	@grep "^equivalence: quadrant FAIL" $(EQUIVALENCE_BAD)/check.log
	@cell=$$(awk '{print $$2}' $(EQUIVALENCE_BAD)/case.log); \
	grep -x "equivalence: suspect $$cell" $(EQUIVALENCE_BAD)/check.log || { echo "equivalence-fails: $$cell was not named"; exit 1; }
	@echo "equivalence-fails: failure detected"

# Sign-off runs that CI makes, each in its own folder
SIGNOFF_OUT := $(BUILD)/ci
SIGNOFF_THREADS ?= $(THREADS)

# The lp configurations name their files under build/lp/, so a build folder
# elsewhere runs a copy of each with those paths moved into its own lp/.
lp_configuration = $(if $(filter build/lp,$(LP_DIR)),signoff/$(1).toml,$(SIGNOFF_OUT)/configurations/$(1).toml)

$(SIGNOFF_OUT)/configurations/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed 's|"build/lp/|"$(LP_DIR)/|g' $< > $@

.PHONY: ci ci-function ci-function-quadrant-lp ci-function-phasemeter-lp ci-layout ci-early ci-early-quadrant ci-early-phasemeter
ci: ci-function ci-layout ci-early fir-bench answer-bench-lp fault-bench fault-bench-fails release-sources release-sources-fails
	@echo "ci: passed"

# Function checks of the mainline RTL with mutants, both levels side by side
ci-function: ci-function-quadrant-lp ci-function-phasemeter-lp

ci-function-quadrant-lp: $(call lp_configuration,quadrant_lp)
	signoff run $< --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/quadrant_lp_function

ci-function-phasemeter-lp: $(call lp_configuration,phasemeter_lp)
	signoff run $< --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/phasemeter_lp_function

# The mainline partition through global placement in build/lp/, with the
# placement's and the floorplan's checks, a bad placement that the floorplan
# check must fail, and the proof of the placed netlist against the RTL
ci-layout:
	$(LP_MAKE) placed-quadrant check-floorplan-fails equivalence-quadrant

# Early checks of the placed partition and of the top's netlist. The top is
# synthesized and checked on the views of the routed partition, which take
# under two minutes after placement. Without them the paths through the
# partitions are not judged.
ci-early: ci-early-quadrant ci-early-phasemeter

ci-early-quadrant: ci-layout $(call lp_configuration,quadrant_lp)
	signoff run $(call lp_configuration,quadrant_lp) --early $(LP_DIR)/quadrant/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/quadrant_lp_early

ci-early-phasemeter: ci-layout $(call lp_configuration,phasemeter_lp)
	$(LP_MAKE) views-quadrant synth-phasemeter
	signoff run $(call lp_configuration,phasemeter_lp) --early $(LP_DIR)/phasemeter/synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/phasemeter_lp_early

# Checks of the earlier releases, kept outside CI like answer-bench and
# answer-bench-fails. Those releases build as signed off only at commit
# 77d22c1, before the grade script's derate became 1.113. ci-layout-1.0
# takes release 1.0's partition through placement.
.PHONY: ci-function-quadrant ci-function-phasemeter ci-function-quadrant-eco ci-function-phasemeter-eco ci-function-phasemeter-metal ci-layout-1.0
ci-function-phasemeter-metal: metal-source
	signoff run signoff/phasemeter_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/phasemeter_metal_function

ci-function-quadrant-eco: eco-source
	signoff run signoff/quadrant_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/quadrant_eco_function

ci-function-phasemeter-eco: eco-source
	signoff run signoff/phasemeter_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/phasemeter_eco_function

ci-function-quadrant: $(RELEASE_1_0_DESIGNS)/quadrant.json
	signoff run signoff/quadrant.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/quadrant_function

ci-function-phasemeter: $(RELEASE_1_0_DESIGNS)/phasemeter.json
	signoff run signoff/phasemeter.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/phasemeter_function

ci-layout-1.0: placed-quadrant check-floorplan-fails equivalence-quadrant

# FIR unit testbench at the smallest and largest FIR_MACS, with the coefficient
# write that lands in a FIR read cycle
FIR_BENCH_DIR := $(BUILD)/fir_bench
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FIR_BENCH_FILES := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	rtl/common/clock_gate.sv rtl/common/sram_256x32.sv rtl/common/sram_256x64.sv \
	rtl/phasemeter/fir_mac.sv rtl/phasemeter/fir.sv tb/fir_tb.sv

.PHONY: fir-bench
fir-bench:
	@mkdir -p $(FIR_BENCH_DIR)
	@printf '%s\n' $(FIR_BENCH_FILES) > $(FIR_BENCH_DIR)/fir_tb.f
	@failed=0; \
	for macs in 2 6; do \
		log=$(FIR_BENCH_DIR)/fir_macs$$macs.log; \
		echo "fir-bench: FIR_MACS = $$macs, log $$log"; \
		timeout 600 $(SIM_RUN) fir_tb $(FIR_BENCH_DIR)/fir_tb.f $(SIM_PARAMETER) FIR_MACS=$$macs > $$log 2>&1; \
		status=$$?; \
		grep -E "ERROR|BENCH" $$log | sed 's/^/  /'; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then \
			echo "fir-bench: FIR_MACS = $$macs PASS"; \
		else \
			echo "fir-bench: FIR_MACS = $$macs FAIL (exit status $$status)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Project checks beside sign-off
#
# Each reads the newest netlist or database that the flow has left and
# prints a PASS or FAIL line. The *-fails targets run a check on a bad
# input from tests/cases/ and pass only if the check fails.
CHECK_DIR := $(BUILD)/checks
newest_netlist = $(or $(shell ls -t $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/place.v 2>/dev/null | head -1),$(BUILD)/$(1)/place.v)
newest_database = $(or $(shell ls -t $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/place.odb 2>/dev/null | head -1),$(BUILD)/$(1)/place.odb)
ALL_RTL := $(COMMON_RTL) $(PARTITION_RTL) $(sort $(wildcard $(RTL_DIR)/phasemeter/*.sv))
export SIM_RUN PNR_RUN SIM_INCDIR

# Expect a check to fail, and show its FAIL lines
define expect_failure
	@if $(1) > $(2) 2>&1; then \
		cat $(2); echo "$@: the bad input passed"; exit 1; \
	else \
		grep "FAIL" $(2); echo "$@: failure detected"; \
	fi
endef

.PHONY: scan-shift-quadrant scan-shift-phasemeter scan-shift-fails scan-shift-spare-fails
scan-shift-quadrant:
	$(PYTHON_EXE) scripts/scan_shift.py quadrant $(CHECK_DIR)/scan_quadrant $(call newest_netlist,quadrant)

scan-shift-phasemeter:
	$(PYTHON_EXE) scripts/scan_shift.py phasemeter $(CHECK_DIR)/scan_phasemeter $(call newest_netlist,phasemeter) $(call newest_netlist,quadrant)

# One quadrant flop with its scan enable tied low must break its chain
scan-shift-fails:
	@mkdir -p $(CHECK_DIR)/scan_bad
	$(PYTHON_EXE) tests/cases/scan_enable_cut.py $(call newest_netlist,quadrant) $(CHECK_DIR)/scan_bad/quadrant.v
	$(call expect_failure,$(PYTHON_EXE) scripts/scan_shift.py quadrant $(CHECK_DIR)/scan_bad $(CHECK_DIR)/scan_bad/quadrant.v,$(CHECK_DIR)/scan_bad/check.log)
	@grep -q "shifted wrong bits" $(CHECK_DIR)/scan_bad/check.log || { echo "scan-shift-fails: the cut chain was not reported"; exit 1; }

# A spare flop that takes a clock but joins no chain must fail
scan-shift-spare-fails:
	@mkdir -p $(CHECK_DIR)/scan_spare_bad
	$(PYTHON_EXE) tests/cases/spare_flop_used.py $(call newest_netlist,quadrant) $(CHECK_DIR)/scan_spare_bad/quadrant.v | tee $(CHECK_DIR)/scan_spare_bad/case.log
	$(call expect_failure,$(PYTHON_EXE) scripts/scan_shift.py quadrant $(CHECK_DIR)/scan_spare_bad $(CHECK_DIR)/scan_spare_bad/quadrant.v,$(CHECK_DIR)/scan_spare_bad/check.log)
	@spare=$$(awk '{print $$2}' $(CHECK_DIR)/scan_spare_bad/case.log); \
	grep "on no chain, first $$spare" $(CHECK_DIR)/scan_spare_bad/check.log > /dev/null || { echo "scan-shift-spare-fails: $$spare was not reported"; exit 1; }

# The mainline's clock gates at scan mode changes: shift entry and exit in
# both clock phases, capture, a reset pin in capture, and the ports after a
# reset against an instance that never left functional mode
.PHONY: scan-modes-quadrant scan-modes-phasemeter scan-modes-fails
scan-modes-quadrant:
	$(PYTHON_EXE) scripts/scan_modes.py quadrant $(CHECK_DIR)/modes_quadrant $(call newest_netlist,quadrant)

scan-modes-phasemeter:
	$(PYTHON_EXE) scripts/scan_modes.py phasemeter $(CHECK_DIR)/modes_phasemeter $(call newest_netlist,phasemeter) $(call newest_netlist,quadrant)

# The CIC ratio gate with its test enable tied low must fail the shift
# entry, and table_held left out of the reset must fail the resume alone.
# A scan_out bit whose last flop has no reset is compared after a reset
# from the cycle both instances agree: a flop added in front of the link
# chain's scan_out that holds its value outside shift never agrees
MODES_HOLD_FLOP := modes_hold_flop
scan-modes-fails:
	@mkdir -p $(CHECK_DIR)/modes_gate_bad $(CHECK_DIR)/modes_reset_bad
	$(PYTHON_EXE) tests/cases/clock_gate_test_cut.py $(call newest_netlist,quadrant) $(CHECK_DIR)/modes_gate_bad/quadrant.v u_cic_decimator.u_ratio_gate.u_cell
	$(call expect_failure,$(PYTHON_EXE) scripts/scan_modes.py quadrant $(CHECK_DIR)/modes_gate_bad $(CHECK_DIR)/modes_gate_bad/quadrant.v,$(CHECK_DIR)/modes_gate_bad/check.log)
	@grep -q "FAIL quadrant: entry-low chain" $(CHECK_DIR)/modes_gate_bad/check.log || { echo "scan-modes-fails: the shift entry did not fail"; exit 1; }
	$(PYTHON_EXE) tests/cases/register_reset_cut.py $(call newest_netlist,quadrant) $(CHECK_DIR)/modes_reset_bad/quadrant.v table_held
	$(call expect_failure,$(PYTHON_EXE) scripts/scan_modes.py quadrant $(CHECK_DIR)/modes_reset_bad $(CHECK_DIR)/modes_reset_bad/quadrant.v,$(CHECK_DIR)/modes_reset_bad/check.log)
	@grep -q "FAIL quadrant: resume-1 (" $(CHECK_DIR)/modes_reset_bad/check.log || { echo "scan-modes-fails: the resume did not fail alone"; exit 1; }
	@mkdir -p $(CHECK_DIR)/modes_hold_bad
	$(PYTHON_EXE) tests/cases/flop_hold.py $(call newest_netlist,phasemeter) $(CHECK_DIR)/modes_hold_bad/phasemeter.v scan_out[3] $(MODES_HOLD_FLOP)
	$(call expect_failure,$(PYTHON_EXE) scripts/scan_modes.py phasemeter $(CHECK_DIR)/modes_hold_bad $(CHECK_DIR)/modes_hold_bad/phasemeter.v $(call newest_netlist,quadrant),$(CHECK_DIR)/modes_hold_bad/check.log)
	@grep -F "never agreed" $(CHECK_DIR)/modes_hold_bad/check.log | grep -qF 'scan_out[3] (last flop $(MODES_HOLD_FLOP), no reset) never agreed' || { echo "scan-modes-fails: the late scan_out comparison did not fail"; exit 1; }

.PHONY: xcheck xcheck-fails
xcheck:
	scripts/xcheck.sh $(CHECK_DIR)/xcheck $(ALL_RTL)

# lock_valid without its reset value must show as unknown, and so must the
# answer wait count with the response word left out of the reset
xcheck-fails:
	@mkdir -p $(CHECK_DIR)/xcheck_bad $(CHECK_DIR)/xcheck_count_bad
	sed -f tests/cases/xcheck_lock_valid_unreset.sed $(RTL_DIR)/phasemeter/lock_sum.sv > $(CHECK_DIR)/xcheck_bad/lock_sum.sv
	$(call expect_failure,scripts/xcheck.sh $(CHECK_DIR)/xcheck_bad $(filter-out $(RTL_DIR)/phasemeter/lock_sum.sv,$(ALL_RTL)) $(CHECK_DIR)/xcheck_bad/lock_sum.sv,$(CHECK_DIR)/xcheck_bad/check.log)
	@grep -q "xcheck: lock_valid unknown" $(CHECK_DIR)/xcheck_bad/check.log || { echo "xcheck-fails: lock_valid was not reported"; exit 1; }
	sed -f tests/cases/xcheck_answer_count_unreset.sed $(RTL_DIR)/phasemeter/config_bus.sv > $(CHECK_DIR)/xcheck_count_bad/config_bus.sv
	@! cmp -s $(RTL_DIR)/phasemeter/config_bus.sv $(CHECK_DIR)/xcheck_count_bad/config_bus.sv || { echo "xcheck-fails: the count's bad input equals the RTL"; exit 1; }
	$(call expect_failure,scripts/xcheck.sh $(CHECK_DIR)/xcheck_count_bad $(filter-out $(RTL_DIR)/phasemeter/config_bus.sv,$(ALL_RTL)) $(CHECK_DIR)/xcheck_count_bad/config_bus.sv,$(CHECK_DIR)/xcheck_count_bad/check.log)
	@grep -q "xcheck: config_bus.answer_wait_count unknown" $(CHECK_DIR)/xcheck_count_bad/check.log || { echo "xcheck-fails: the answer wait count was not reported"; exit 1; }

.PHONY: timing-summary-quadrant timing-summary-phasemeter timing-summary-fails
timing-summary-quadrant:
	$(call level_env,quadrant) $(PYTHON_EXE) scripts/timing_summary.py quadrant $(QUADRANT_DIR)

timing-summary-phasemeter:
	$(call level_env,phasemeter) $(PYTHON_EXE) scripts/timing_summary.py phasemeter $(PHASEMETER_DIR)

# A setup uncertainty of 2 ns and a missing shift mode must both fail
timing-summary-fails:
	$(call expect_failure,$(call level_env,quadrant) SUMMARY_SDC_DIR=tests/cases/timing_summary $(PYTHON_EXE) scripts/timing_summary.py quadrant $(QUADRANT_DIR) $(CHECK_DIR)/timing_bad,$(CHECK_DIR)/timing_bad.log)

.PHONY: flat-timing flat-timing-fails
flat_env = QUADRANT_SRAMS="$(quadrant_SRAM_MACROS)" PHASEMETER_SRAMS="$(phasemeter_SRAM_MACROS)"

flat-timing:
	$(flat_env) $(PYTHON_EXE) scripts/flat_timing.py $(BUILD) $(CHECK_DIR)/flat_timing

# The same setup uncertainty at the top must fail paths across the boundary
flat-timing-fails:
	$(call expect_failure,$(flat_env) FLAT_SDC_DIR=tests/cases/flat_timing $(PYTHON_EXE) scripts/flat_timing.py $(BUILD) $(CHECK_DIR)/flat_timing_bad,$(CHECK_DIR)/flat_timing_bad.log)

.PHONY: floorplan-figures floorplan-figures-fails
floorplan-figures:
	$(call check_env,quadrant,$(call newest_database,quadrant)) $(PNR_RUN) scripts/floorplan_figures.tcl
	$(call check_env,phasemeter,$(call newest_database,phasemeter)) $(PNR_RUN) scripts/floorplan_figures.tcl

# A channel widened past 40 um must fail
floorplan-figures-fails:
	@mkdir -p $(CHECK_DIR)/figures_bad
	$(call level_env,phasemeter) LEVEL_DIR=$(CHECK_DIR)/figures_bad STAGE_INPUT=$(call newest_database,phasemeter) $(PNR_RUN) tests/cases/wide_channel.tcl > $(CHECK_DIR)/figures_bad/make.log 2>&1
	$(call expect_failure,$(call check_env,phasemeter,$(CHECK_DIR)/figures_bad/bad.odb) $(PNR_RUN) scripts/floorplan_figures.tcl,$(CHECK_DIR)/figures_bad/check.log)

# Clock-path slew of the mainline's routed levels on sign-off's extracted
# parasitics, each mode and corner, against the SDC's clock-path limit,
# which sign-off's electrical check does not apply
CLOCK_SLEW = $(PYTHON_EXE) scripts/clock_slew.py $(1) $(BUILD)/$(1)/route.odb $(SIGNOFF_FULL)/$(1)_lp/parasitics

.PHONY: clock-slew-quadrant clock-slew-phasemeter clock-slew-fails
clock-slew-quadrant:
	$(call level_env,quadrant) $(call CLOCK_SLEW,quadrant) $(CHECK_DIR)/clock_slew_quadrant

clock-slew-phasemeter:
	$(call level_env,phasemeter) $(call CLOCK_SLEW,phasemeter) $(CHECK_DIR)/clock_slew_phasemeter

# The top's functional mode at slow with the clock-path limit at 0.25 ns must fail
clock-slew-fails:
	$(call expect_failure,$(call level_env,phasemeter) $(call CLOCK_SLEW,phasemeter) $(CHECK_DIR)/clock_slew_bad \
		--sdc-dir tests/cases/clock_slew --modes func --corners slow,$(CHECK_DIR)/clock_slew_bad.log)
	@grep -q "over the SDC's clock-path limit of 0.2500 ns" $(CHECK_DIR)/clock_slew_bad.log || { echo "clock-slew-fails: no clock pin was reported over the lowered limit"; exit 1; }

# The checks read release 1.0's layouts and release 1.1's hand-off, which
# they build first. Under eco-checks the outer make builds the ECO layouts.
CHECK_LAYOUTS ?= routed
CHECK_HANDOFF ?= handoff

.PHONY: project-checks project-checks-fails
project-checks: $(CHECK_LAYOUTS)
	$(MAKE) project-checks-run

project-checks-fails: $(CHECK_LAYOUTS) $(CHECK_HANDOFF)
	$(MAKE) project-checks-fails-run

.PHONY: project-checks-run project-checks-fails-run
project-checks-run: scan-shift-quadrant scan-shift-phasemeter xcheck timing-summary-quadrant timing-summary-phasemeter flat-timing floorplan-figures clock-trunks-quadrant clock-trunks-phasemeter trunk-spacing-quadrant trunk-spacing-phasemeter equivalence-routed-quadrant equivalence-routed-phasemeter
project-checks-fails-run: scan-shift-fails xcheck-fails timing-summary-fails flat-timing-fails floorplan-figures-fails clock-trunks-fails trunk-spacing-fails equivalence-fails handoff-summary-fails handoff-check-fails

# The project's checks on the ECO layouts and the patched RTL
.PHONY: eco-checks eco-checks-fails
eco-checks: eco eco-source
	$(ECO_MAKE) project-checks

eco-checks-fails: eco eco-source handoff-1.1
	$(ECO_MAKE) project-checks-fails HANDOFF=$(HANDOFF_1_1)

# The project's checks on the spare layouts and the patched RTL
.PHONY: spare-checks spare-checks-fails
spare-checks: spares eco-source
	$(SPARE_MAKE) project-checks

spare-checks-fails: spares eco-source handoff-1.2
	$(SPARE_MAKE) project-checks-fails scan-shift-spare-fails HANDOFF=$(HANDOFF_1_2)

# The project's checks on release 1.3: the changed top beside release 1.2's
# partition, and the patched RTL
.PHONY: metal-checks metal-checks-fails
metal-checks: metal metal-source
	$(METAL_MAKE) project-checks

metal-checks-fails: metal metal-source handoff-1.3
	$(METAL_MAKE) project-checks-fails scan-shift-spare-fails HANDOFF=$(HANDOFF_1_3)

# The project's checks on the mainline layouts and the mainline RTL, with
# the scan mode check of its clock gates and the clock-path slew
.PHONY: lp-checks lp-checks-fails
lp-checks: lp-routed
	$(LP_MAKE) project-checks scan-modes-quadrant scan-modes-phasemeter clock-slew-quadrant clock-slew-phasemeter

lp-checks-fails: lp-routed handoff
	$(LP_MAKE) project-checks-fails scan-shift-spare-fails scan-modes-fails clock-slew-fails

# Sign-off runs
#
# Each configuration's target has every file that the configuration names
# as a prerequisite: the design description, the synthesized netlist, the
# routed DEF and GDS, the partition's views and its sign-off report at the
# top, and the start of a [frozen] table. Each run so works from an empty
# build folder. The --early runs of ci-early read no GDS and no partition
# report ('signoff help early').
SIGNOFF_FLAGS ?=
SIGNOFF_FULL ?= $(BUILD)/signoff_full
SIGNOFF_RELEASE := $(BUILD)/signoff_release

# The routed DEF and netlist are written with each routed database, after it
$(QUADRANT_DIR)/final/quadrant.def $(QUADRANT_DIR)/final/quadrant.v: $(QUADRANT_DIR)/route.odb ;
$(PHASEMETER_DIR)/final/phasemeter.def $(PHASEMETER_DIR)/final/phasemeter.v: $(PHASEMETER_DIR)/route.odb ;
$(ECO_QUADRANT_DIR)/final/quadrant.def $(ECO_QUADRANT_DIR)/final/quadrant.v: $(ECO_QUADRANT_DIR)/route.odb ;
$(ECO_PHASEMETER_DIR)/final/phasemeter.def $(ECO_PHASEMETER_DIR)/final/phasemeter.v: $(ECO_PHASEMETER_DIR)/route.odb ;
$(QUADRANT_DIR)/place.def: $(QUADRANT_DIR)/place.odb ;

quadrant_SIGNOFF_FILES = $(RELEASE_1_0_DESIGNS)/quadrant.json $(QUADRANT_DIR)/synth.v \
	$(QUADRANT_DIR)/final/quadrant.def $(QUADRANT_GDS)
phasemeter_SIGNOFF_FILES = $(RELEASE_1_0_DESIGNS)/phasemeter.json $(PHASEMETER_DIR)/synth.v \
	$(PHASEMETER_DIR)/final/phasemeter.def $(PHASEMETER_DIR)/final/phasemeter.gds \
	$(TOP_VIEWS) $(QUADRANT_GDS) $(SIGNOFF_FULL)/quadrant/report.json
quadrant_eco_SIGNOFF_FILES = $(ECO_SRC)/quadrant.eco.json $(ECO_QUADRANT_DIR)/synth.v \
	$(ECO_QUADRANT_DIR)/final/quadrant.def $(ECO_QUADRANT_DIR)/final/quadrant.gds \
	$(QUADRANT_DIR)/final/quadrant.def
phasemeter_eco_SIGNOFF_FILES = $(ECO_SRC)/phasemeter.eco.json $(ECO_PHASEMETER_DIR)/synth.v \
	$(ECO_PHASEMETER_DIR)/final/phasemeter.def $(ECO_PHASEMETER_DIR)/final/phasemeter.gds \
	$(ECO_TOP_VIEWS) $(ECO_QUADRANT_DIR)/final/quadrant.gds $(SIGNOFF_FULL)/quadrant_eco/report.json \
	$(PHASEMETER_DIR)/final/phasemeter.def
quadrant_spares_SIGNOFF_FILES = $(ECO_SRC)/quadrant.eco.json $(ECO_QUADRANT_DIR)/synth.v \
	$(SPARE_QUADRANT_DIR)/final/quadrant.def $(SPARE_QUADRANT_DIR)/final/quadrant.gds \
	$(ECO_QUADRANT_DIR)/final/quadrant.def
phasemeter_spares_SIGNOFF_FILES = $(ECO_SRC)/phasemeter.eco.json $(ECO_PHASEMETER_DIR)/synth.v \
	$(SPARE_PHASEMETER_DIR)/final/phasemeter.def $(SPARE_PHASEMETER_DIR)/final/phasemeter.gds \
	$(SPARE_TOP_VIEWS) $(SPARE_QUADRANT_DIR)/final/quadrant.gds $(SIGNOFF_FULL)/quadrant_spares/report.json \
	$(ECO_PHASEMETER_DIR)/final/phasemeter.def

phasemeter_metal_SIGNOFF_FILES = $(METAL_SRC)/phasemeter.metal.json $(METAL_PHASEMETER_DIR)/synth.v \
	$(METAL_PHASEMETER_DIR)/final/phasemeter.def $(METAL_PHASEMETER_DIR)/final/phasemeter.gds \
	$(SPARE_TOP_VIEWS) $(SPARE_QUADRANT_DIR)/final/quadrant.gds $(SIGNOFF_FULL)/quadrant_spares/report.json \
	$(SPARE_PHASEMETER_DIR)/final/phasemeter.def

# signoff-NAME runs the whole sign-off of signoff/NAME.toml with
# SIGNOFF_FLAGS (--record, say), release-NAME its release bars. A top's run
# needs its partition's report, which the partition's run writes.
define signoff_rules
.PHONY: signoff-$(1) release-$(1)
signoff-$(1): $$($(1)_SIGNOFF_FILES)
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS) --out $$(SIGNOFF_FULL)/$(1)

release-$(1): $$($(1)_SIGNOFF_FILES)
	signoff run signoff/$(1).toml -j $$(THREADS) --release --out $$(SIGNOFF_RELEASE)/$(1)

$$(SIGNOFF_FULL)/$(1)/report.json: $$($(1)_SIGNOFF_FILES)
	signoff run signoff/$(1).toml -j $$(THREADS) --out $$(SIGNOFF_FULL)/$(1)
endef

SIGNOFF_CONFIGURATIONS := quadrant_lp phasemeter_lp quadrant phasemeter quadrant_eco phasemeter_eco quadrant_spares phasemeter_spares phasemeter_metal
$(foreach name,$(SIGNOFF_CONFIGURATIONS),$(eval $(call signoff_rules,$(name))))

# Sign-off of release 2.2 from a clean checkout: both levels are laid out
# anew from the mainline RTL, signed off with their figures recorded and
# handed off, and the project's checks, the spare coverage, the power
# breakdown, the lock-step comparison and module proofs against release
# 1.3, the answer time limit's runs, the runs of release 2.0's faults and
# the release sources' checksums run
.PHONY: signoff signoff-1.3 signoff-1.2 signoff-earlier
signoff:
	$(MAKE) lp-signoff-quadrant SIGNOFF_FLAGS=--record
	$(MAKE) lp-signoff-phasemeter SIGNOFF_FLAGS=--record
	$(MAKE) handoff
	$(MAKE) lp-checks lp-checks-fails lp-coverage lp-coverage-fails lp-power
	$(MAKE) lockstep lockstep-fails rtl-equivalence rtl-equivalence-fails answer-bench-lp fault-bench fault-bench-fails release-sources release-sources-fails

# Sign-off of release 1.3: the layouts of release 1.0, the ECO of release
# 1.1, the spares of release 1.2 and the top's metal-only change are built in
# turn; the partition's release 1.2 (quadrant_spares) and the top's metal
# change (phasemeter_metal) are signed off and handed off, and the project's
# checks, the spare coverage and the answer time limit's runs are run on
# release 1.3
signoff-1.3:
	$(MAKE) signoff-quadrant_spares
	$(MAKE) signoff-phasemeter_metal
	$(MAKE) handoff-1.3
	$(MAKE) metal-checks metal-checks-fails metal-coverage spare-coverage-fails answer-bench answer-bench-fails release-sources

# Sign-off of release 1.2: both spare levels, the project's checks on them
# and release 1.2's hand-off
signoff-1.2:
	$(MAKE) signoff-quadrant_spares
	$(MAKE) signoff-phasemeter_spares
	$(MAKE) handoff-1.2
	$(MAKE) spare-checks spare-checks-fails spare-coverage spare-coverage-fails

# Sign-off of the earlier releases: release 1.0 at both levels, then release
# 1.1's ECO at both levels, the project's checks on the ECO layouts and
# release 1.1's hand-off
signoff-earlier:
	$(MAKE) signoff-quadrant
	$(MAKE) signoff-phasemeter
	$(MAKE) signoff-quadrant_eco
	$(MAKE) signoff-phasemeter_eco
	$(MAKE) handoff-1.1
	$(MAKE) eco-checks eco-checks-fails

# Hand-off of each level
#
# GDS, LEF, Liberty and SPEF by corner, the netlist with and without supply
# pins, a standalone SDC by mode, the grade script, the timing summary, the
# routed-clock report and a manifest. The hand-off first builds the layouts
# that are missing or whose inputs changed. The stage hashes cover THREADS,
# so hand off at the thread count of the sign-off runs (8), or the layouts
# are rebuilt and differ from those that sign-off saw. Every check runs even
# after another fails, and the manifest step fails last.
HANDOFF := $(BUILD)/handoff
STA_RUN ?= sta -no_init -exit
export STA_RUN

.PHONY: handoff handoff-levels handoff-quadrant handoff-phasemeter handoff-check-fails handoff-summary-fails

# The hand-off is that of release 2.2, both levels laid out anew from the
# mainline RTL; handoff-1.3, handoff-1.2 and handoff-1.1 give the earlier
# releases in folders of their own. The top's hand-off goes on after a check
# of the partition's fails.
HANDOFF_1_1 := $(BUILD)/handoff_1_1
HANDOFF_1_2 := $(BUILD)/handoff_1_2
HANDOFF_1_3 := $(BUILD)/handoff_1_3
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) RTL_DIR=$(ECO_SRC)/rtl HANDOFF=$(HANDOFF) CHECK_DIR=$(CHECK_DIR)/eco \
	CHECK_LAYOUTS= CHECK_HANDOFF= \
	RELEASE=1.1 RELEASE_LAYOUT="The layouts are release 1.0's after the ECO of eco/."
SPARE_MAKE = $(MAKE) BUILD=$(SPARE_DIR) RTL_DIR=$(ECO_SRC)/rtl HANDOFF=$(HANDOFF) CHECK_DIR=$(CHECK_DIR)/spares \
	CHECK_LAYOUTS= CHECK_HANDOFF= \
	RELEASE=1.2 RELEASE_LAYOUT="The layouts are release 1.1's with islands of spare cells in their fill space."
METAL_MAKE = $(MAKE) BUILD=$(METAL_DIR) RTL_DIR=$(METAL_SRC)/rtl HANDOFF=$(HANDOFF) CHECK_DIR=$(CHECK_DIR)/metal \
	CHECK_LAYOUTS= CHECK_HANDOFF= EQUIVALENCE_NETLIST=$(METAL_PHASEMETER_DIR)/final/phasemeter.paired.v \
	RELEASE=1.3 RELEASE_LAYOUT="The top is release 1.2's after the metal-only change of the answer time limit, and the partition is release 1.2's."
export RELEASE RELEASE_LAYOUT

.PHONY: handoff-1.1 handoff-1.2 handoff-1.3
handoff: lp-routed
	$(LP_MAKE) handoff-levels

handoff-1.3: metal metal-source
	$(METAL_MAKE) HANDOFF=$(HANDOFF_1_3) handoff-levels

handoff-1.2: spares eco-source
	$(SPARE_MAKE) HANDOFF=$(HANDOFF_1_2) handoff-levels

handoff-1.1: eco eco-source
	$(ECO_MAKE) HANDOFF=$(HANDOFF_1_1) handoff-levels

handoff-levels:
	@status=0; $(MAKE) handoff-quadrant || status=1; $(MAKE) handoff-phasemeter || status=1; exit $$status

# Record the command that wrote hand-off files, and the exit status of a check
handoff_note = printf '%s\t%s\n' "$(2)" "$(3)" >> $(HANDOFF)/$(1)/work/commands.tsv
define handoff_check
	@{ $(3); } 2>&1 | tee $(HANDOFF)/$(1)/work/$(2).log; printf '%s\t%s\n' "$(2)" "$${PIPESTATUS[0]}" >> $(HANDOFF)/$(1)/work/checks.tsv
endef

# Views from the routed database, one corner a session. The top reads the
# partition's handed-over Liberty from here on.
handoff_env = $(call level_env,$(1)) STAGE_INPUT=$(BUILD)/$(1)/route.odb QUADRANT_VIEW_DIR=$(HANDOFF)/quadrant

define handoff_views
	@for input in $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds $(2); do \
		test -f $$input || { echo "handoff: FAIL $$input is missing, run the flow first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/work
	@for corner in slow typ fast; do \
		echo "handoff: $(1) $$corner"; \
		$(call handoff_env,$(1)) VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$(1) \
			$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/work/handoff_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/work/handoff_$$corner.log; exit 1; }; \
		$(call handoff_note,$(1),$(1)_$$corner.spef $(1)_$$corner.lib,VIEW_CORNER=$$corner $(PNR_RUN) flow/handoff.tcl); \
	done
	@$(call handoff_note,$(1),$(1).lef $(1).v $(1)_power.v,VIEW_CORNER=slow $(PNR_RUN) flow/handoff.tcl)
	cp $(BUILD)/$(1)/final/$(1).gds constraints/grade.tcl $(HANDOFF)/$(1)/
	@$(call handoff_note,$(1),$(1).gds,cp $(BUILD)/$(1)/final/$(1).gds)
	@$(call handoff_note,$(1),grade.tcl,cp constraints/grade.tcl)
	$(call handoff_env,$(1)) $(PYTHON_EXE) scripts/standalone_sdc.py $(1) $(BUILD)/$(1)/route.odb $(HANDOFF)/$(1) $(HANDOFF)/$(1)
	@$(call handoff_note,$(1),$(1).func.sdc $(1).shift.sdc,$(PYTHON_EXE) scripts/standalone_sdc.py $(1) $(BUILD)/$(1)/route.odb $(HANDOFF)/$(1) $(HANDOFF)/$(1))
endef

# Summary and reports on the handed-over views, the plain session last. The
# summary times the views in OpenSTA, because the layout tool's timer counts
# a -reference_pin output budget from the early clock arrival.
summary_arguments = $(1) $(HANDOFF)/$(1) $(HANDOFF)/$(1)/work --views \
	--table $(HANDOFF)/$(1)/timing_summary.rst$(if $(2), --partition $(2))
summary_command = $(call level_env,$(1)) $(PYTHON_EXE) scripts/timing_summary.py $(call summary_arguments,$(1),$(2))
trunk_command = $(PYTHON_EXE) scripts/clock_trunk_report.py $(BUILD)/$(1)/final/$(1).def
check_command = $(call level_env,$(1)) CHECK_SRAMS="$($(1)_SRAM_MACROS)" $(PYTHON_EXE) scripts/handoff_check.py $(1) \
	$(HANDOFF)/$(1) $(HANDOFF)/$(1)/work/timing_summary.json $(HANDOFF)/$(1)/work/check

define handoff_reports
	$(call handoff_check,$(1),timing-summary,$(call summary_command,$(1),$(3)) $(2))
	@$(call handoff_note,$(1),timing_summary.rst,$(PYTHON_EXE) scripts/timing_summary.py $(call summary_arguments,$(1),$(3)) $(2))
	$(call handoff_check,$(1),clock-trunks,$(call trunk_command,$(1)) | tee $(HANDOFF)/$(1)/clock_trunks.rpt)
	@$(call handoff_note,$(1),clock_trunks.rpt,$(call trunk_command,$(1)))
	$(call handoff_check,$(1),plain-session,$(call check_command,$(1)) $(3))
	$(PYTHON_EXE) scripts/handoff_manifest.py $(1) $(HANDOFF)/$(1)
endef

handoff-quadrant:
	$(call handoff_views,quadrant,)
	$(call handoff_reports,quadrant,,)

handoff-phasemeter:
	$(call handoff_views,phasemeter,$(HANDOFF)/quadrant/quadrant.v $(HANDOFF)/quadrant/quadrant_slow.spef $(HANDOFF)/quadrant/quadrant_slow.lib)
	$(call handoff_check,phasemeter,flat-timing,$(flat_env) $(PYTHON_EXE) scripts/flat_timing.py $(BUILD) \
		$(HANDOFF)/phasemeter/work/flat_timing --handoff $(HANDOFF) --results $(HANDOFF)/phasemeter/work/flat_timing.json)
	$(call handoff_reports,phasemeter,--flat $(HANDOFF)/phasemeter/work/flat_timing.json,$(HANDOFF)/quadrant/quadrant)

# A view SDC with 2 ns of setup uncertainty must time apart from the summary
handoff-check-fails:
	@rm -rf $(CHECK_DIR)/handoff_bad && mkdir -p $(CHECK_DIR)/handoff_bad
	cp $(HANDOFF)/quadrant/quadrant*.v $(HANDOFF)/quadrant/quadrant_*.spef $(HANDOFF)/quadrant/grade.tcl $(CHECK_DIR)/handoff_bad/
	sed 's/-setup 0.22/-setup 2.0/' $(HANDOFF)/quadrant/quadrant.func.sdc > $(CHECK_DIR)/handoff_bad/quadrant.func.sdc
	cp $(HANDOFF)/quadrant/quadrant.shift.sdc $(CHECK_DIR)/handoff_bad/
	$(call expect_failure,$(call level_env,quadrant) CHECK_SRAMS="$(quadrant_SRAM_MACROS)" $(PYTHON_EXE) scripts/handoff_check.py quadrant \
		$(CHECK_DIR)/handoff_bad $(HANDOFF)/quadrant/work/timing_summary.json $(CHECK_DIR)/handoff_bad/check,$(CHECK_DIR)/handoff_bad/check.log)

# The summary of views with 2 ns of setup uncertainty and no shift mode must fail
handoff-summary-fails:
	@rm -rf $(CHECK_DIR)/handoff_summary_bad && mkdir -p $(CHECK_DIR)/handoff_summary_bad
	cp $(HANDOFF)/quadrant/quadrant.v $(HANDOFF)/quadrant/quadrant_*.spef $(HANDOFF)/quadrant/grade.tcl $(CHECK_DIR)/handoff_summary_bad/
	sed 's/-setup 0.22/-setup 2.0/' $(HANDOFF)/quadrant/quadrant.func.sdc > $(CHECK_DIR)/handoff_summary_bad/quadrant.func.sdc
	$(call expect_failure,$(call level_env,quadrant) $(PYTHON_EXE) scripts/timing_summary.py quadrant \
		$(CHECK_DIR)/handoff_summary_bad $(CHECK_DIR)/handoff_summary_bad/work --views,$(CHECK_DIR)/handoff_summary_bad/check.log)


# Lock-step comparison of a new RTL with release 1.3's
#
# The reference is release 1.3's RTL with release 2.1's bound on a
# response's wait behind frames (tests/lockstep_reference.patch), the one
# change of function since release 1.3. Both trees are copied with prefixed module names and compiled together
# under a wrapper that takes the real top's name, so that the locked
# testbenches and the random runs drive both designs at once and the wrapper
# compares every output at every clock edge. A run passes when the simulator
# exits 0, the bench passes and the wrapper reports no mismatch.
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference
LOCKSTEP_REF ?= $(LOCKSTEP_REFERENCE)/rtl
LOCKSTEP_NEW ?= rtl
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_TIMEOUT := 300
LOCKSTEP_THREADS := 4

# The locked benches pass only with registers from 0. The random runs also
# start from unknown registers, where a register that the new RTL no longer
# resets shows as a difference.
LOCKSTEP_STARTS ?= zero unknown

# The planted difference and the ports where each level must name it
LOCKSTEP_PLANT := tests/cases/lockstep_error_bit.sed
LOCKSTEP_PLANT_FILE := quadrant/phase_detector.sv
LOCKSTEP_PLANT_QUADRANT_PORT := error
LOCKSTEP_PLANT_PHASEMETER_PORT := lock_error

lockstep_bench_runs = $(patsubst +test=%,%,$(shell $(PYTHON_EXE) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json))
LOCKSTEP_QUADRANT_RUNS = $(call lockstep_bench_runs,quadrant)
LOCKSTEP_PHASEMETER_RUNS = $(call lockstep_bench_runs,phasemeter)
lockstep_reference_source = $(if $(filter $(LOCKSTEP_REFERENCE)/rtl,$(LOCKSTEP_REF)),$(LOCKSTEP_REFERENCE)/applied)

$(LOCKSTEP_REFERENCE)/applied: $(METAL_SRC)/applied tests/lockstep_reference.patch
	@rm -rf $(LOCKSTEP_REFERENCE) && mkdir -p $(LOCKSTEP_REFERENCE)
	cp -r $(METAL_SRC)/rtl $(LOCKSTEP_REFERENCE)/
	cd $(LOCKSTEP_REFERENCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/tests/lockstep_reference.patch
	@touch $@

# Copy the reference and the new RTL $(2) into $(1), and list each bench's files
define lockstep_sources
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(LOCKSTEP_REF)/quadrant/quadrant.sv || { echo "lockstep: FAIL no reference RTL in $(LOCKSTEP_REF)"; exit 1; }
	@test -f $(2)/quadrant/quadrant.sv || { echo "lockstep: FAIL no new RTL in $(2)"; exit 1; }
	$(PYTHON_EXE) scripts/lockstep_sources.py $(LOCKSTEP_REF) $(1)/ref ref_
	$(PYTHON_EXE) scripts/lockstep_sources.py $(2) $(1)/new new_
	@for level in quadrant phasemeter; do \
		grep "^$$level:" $(1)/ref/headers.txt > $(1)/$$level.ref_header; \
		grep "^$$level:" $(1)/new/headers.txt > $(1)/$$level.new_header; \
		{ [ -s $(1)/$$level.ref_header ] && cmp -s $(1)/$$level.ref_header $(1)/$$level.new_header; } || \
			{ echo "lockstep: FAIL the parameters or ports of $$level differ, see $(1)/$$level.ref_header and $$level.new_header"; exit 1; }; \
		{ printf '%s\n' $(SRAM_BENCH_MODELS); cat $(1)/ref/files.f $(1)/new/files.f; echo tests/lockstep_$$level.sv; } > $(1)/$$level.f; \
		{ cat $(1)/$$level.f; echo tb/$${level}_tb.sv; } > $(1)/$${level}_tb.f; \
		{ cat $(1)/$$level.f; echo tests/lockstep_random_$${level}_tb.sv; } > $(1)/lockstep_random_$${level}_tb.f; \
	done
endef

# One run in folder $(1): level $(2), bench top $(3), run name $(4), the
# bench's pass line $(5), and options and plusargs $(6). Leaves outcome and
# log set.
lockstep_run = log=$(1)/$(2)_$(4).log; began=$$(date +%s%N); \
	SIM_THREADS=$(LOCKSTEP_THREADS) timeout $(LOCKSTEP_TIMEOUT) $(SIM_RUN) $(3) $(1)/$(3).f $(6) > $$log 2>&1; status=$$?; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - began )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	if [ $$status -eq 0 ] && grep -qx "$(5)" $$log && grep -q "^lockstep: $(2) equal" $$log; then outcome=PASS; else outcome=FAIL; fi; \
	echo "lockstep: $(2) $(4) $$outcome ($$seconds s, exit status $$status), log $$log"; \
	grep -m 1 "lockstep: $(2) .* differs in .* cycle [0-9]*:" $$log | sed 's/^.*lockstep: [a-z]* /  first: /'; \
	grep -E "^lockstep: [a-z]+ [a-z_]+ differs (in|at) [0-9]+ " $$log | \
		awk '{ list = list sep $$3 " " $$6; sep = ", " } END { if (list != "") print "  differs: " list }'; \
	grep -E "^lockstep: [a-z]+ [a-z_]+ unknown in both designs" $$log | \
		awk '{ list = list sep $$3 " " $$9; sep = ", " } END { if (list != "") print "  unknown in both designs: " list }'

.PHONY: lockstep lockstep-fails
lockstep: $(lockstep_reference_source)
	$(call lockstep_sources,$(LOCKSTEP_DIR)/runs,$(LOCKSTEP_NEW))
	@runs=0; failed=0; \
	if [ -z "$(LOCKSTEP_QUADRANT_RUNS)" ] || [ -z "$(LOCKSTEP_PHASEMETER_RUNS)" ]; then \
		echo "lockstep: FAIL no bench runs in designs/quadrant.json or designs/phasemeter.json"; exit 1; \
	fi; \
	for run in $(LOCKSTEP_QUADRANT_RUNS); do \
		$(call lockstep_run,$(LOCKSTEP_DIR)/runs,quadrant,quadrant_tb,$$run,BENCH PASS,$(SIM_ZERO_START) +test=$$run); \
		runs=$$((runs + 1)); [ $$outcome = PASS ] || failed=$$((failed + 1)); \
	done; \
	for run in $(LOCKSTEP_PHASEMETER_RUNS); do \
		$(call lockstep_run,$(LOCKSTEP_DIR)/runs,phasemeter,phasemeter_tb,$$run,BENCH PASS,$(SIM_ZERO_START) +test=$$run); \
		runs=$$((runs + 1)); [ $$outcome = PASS ] || failed=$$((failed + 1)); \
	done; \
	for seed in $(LOCKSTEP_SEEDS); do \
		for start in $(LOCKSTEP_STARTS); do \
			if [ $$start = zero ]; then options="$(SIM_ZERO_START)"; else options=; fi; \
			for level in quadrant phasemeter; do \
				$(call lockstep_run,$(LOCKSTEP_DIR)/runs,$${level},lockstep_random_$${level}_tb,random_seed$${seed}_$$start,LOCKSTEP PASS,$$options +seed=$$seed +cycles=$(LOCKSTEP_CYCLES)); \
				runs=$$((runs + 1)); [ $$outcome = PASS ] || failed=$$((failed + 1)); \
			done; \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lockstep: PASS, $$runs runs"; else echo "lockstep: FAIL, $$failed of $$runs runs"; exit 1; fi

# The planted bit must fail the runs of both levels, each naming its port
lockstep-fails: $(lockstep_reference_source)
	@rm -rf $(LOCKSTEP_DIR)/planted_rtl && mkdir -p $(LOCKSTEP_DIR) && cp -r $(LOCKSTEP_NEW) $(LOCKSTEP_DIR)/planted_rtl
	sed -f $(LOCKSTEP_PLANT) $(LOCKSTEP_NEW)/$(LOCKSTEP_PLANT_FILE) > $(LOCKSTEP_DIR)/planted_rtl/$(LOCKSTEP_PLANT_FILE)
	@! cmp -s $(LOCKSTEP_NEW)/$(LOCKSTEP_PLANT_FILE) $(LOCKSTEP_DIR)/planted_rtl/$(LOCKSTEP_PLANT_FILE) || \
		{ echo "lockstep-fails: FAIL $(LOCKSTEP_PLANT) changes nothing in $(LOCKSTEP_PLANT_FILE)"; exit 1; }
	$(call lockstep_sources,$(LOCKSTEP_DIR)/planted,$(LOCKSTEP_DIR)/planted_rtl)
	@missed=0; seed=$(firstword $(LOCKSTEP_SEEDS)); \
	for level in quadrant phasemeter; do \
		if [ $$level = quadrant ]; then port=$(LOCKSTEP_PLANT_QUADRANT_PORT); else port=$(LOCKSTEP_PLANT_PHASEMETER_PORT); fi; \
		$(call lockstep_run,$(LOCKSTEP_DIR)/planted,$${level},$${level}_tb,workload,BENCH PASS,$(SIM_ZERO_START) +test=workload); \
		if [ $$outcome = PASS ] || ! grep -q "lockstep: $$level $$port differs" $$log; then \
			echo "lockstep-fails: the $$level workload run did not name $$port"; missed=1; fi; \
		$(call lockstep_run,$(LOCKSTEP_DIR)/planted,$${level},lockstep_random_$${level}_tb,random_seed$${seed}_zero,LOCKSTEP PASS,$(SIM_ZERO_START) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES)); \
		if [ $$outcome = PASS ] || ! grep -q "lockstep: $$level $$port differs" $$log; then \
			echo "lockstep-fails: the $$level random run did not name $$port"; missed=1; fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "lockstep-fails: failure detected"; else echo "lockstep-fails: FAIL"; exit 1; fi

# Equivalence of the mainline RTL with release 1.3's, module by module
#
# Each module whose registers correspond in both releases is synthesized
# from the new RTL with its submodules and proved against the reference RTL
# register by register, with every clock gate taken as the enable of its
# bank and scan held off. The other modules are left to make lockstep, in
# groups by reason, and every module of the new RTL must stand in exactly
# one list. A proof without an answer in its budget fails.
RTL_EQUIVALENCE_REF ?= $(METAL_SRC)/rtl
RTL_EQUIVALENCE_NEW ?= rtl
RTL_EQUIVALENCE_DIR := $(BUILD)/rtl_equivalence
RTL_EQUIVALENCE_BUDGET := 45
RTL_EQUIVALENCE_THREADS := 4
rtl_equivalence_reference_source = $(if $(filter $(METAL_SRC)/rtl,$(RTL_EQUIVALENCE_REF)),metal-source)
rtl_equivalence_env = SRAM_MACROS="$(sort $(quadrant_SRAM_MACROS) $(phasemeter_SRAM_MACROS))" \
	BUDGET_WALL_S=$(RTL_EQUIVALENCE_BUDGET) THREADS=$(RTL_EQUIVALENCE_THREADS)

RTL_EQUIVALENCE_MODULES := clock_gate reset_sync sync_2ff sram_256x16 sram_256x32 sram_256x64 \
	mixer phase_detector sine_lookup \
	config_regs crc16_update fir_mac framer link_tx pilot_correction readout_collect \
	response_builder sample_distribution sample_input

RTL_LOCKSTEP_GROUPS := BANKS READS LOADS COPIES PORTS PARENTS
RTL_LOCKSTEP_BANKS := cic_decimator nco loop_filter lowpass_filter
RTL_LOCKSTEP_BANKS_REASON := per-context banks on a free-running parity replace the swapping pair
RTL_LOCKSTEP_READS := quadrant despreader
RTL_LOCKSTEP_READS_REASON := registers added to skip reads of the sine table or the code memory
RTL_LOCKSTEP_LOADS := config_bus fir frame_reader lock_sum packet_parser tx_packer wavefront
RTL_LOCKSTEP_LOADS_REASON := registers that now load only in the cycles whose values are used
RTL_LOCKSTEP_COPIES := config_registers
RTL_LOCKSTEP_COPIES_REASON := a copy of the run bits without a reset holds the sine table's refusal through a core reset
RTL_LOCKSTEP_PORTS := lock_detect readout_port async_fifo link_rx readout_timer
RTL_LOCKSTEP_PORTS_REASON := the ports changed, so it cannot be proved alone, and its parent is left to lock-step
RTL_LOCKSTEP_PARENTS := datapath control phasemeter
RTL_LOCKSTEP_PARENTS_REASON := holds modules left to lock-step
RTL_LOCKSTEP_MODULES = $(foreach group,$(RTL_LOCKSTEP_GROUPS),$(RTL_LOCKSTEP_$(group)))

# The planted difference and the module whose proof must name it
RTL_EQUIVALENCE_PLANT := tests/cases/rtl_equivalence_gated_bit.sed
RTL_EQUIVALENCE_PLANT_FILE := phasemeter/readout_collect.sv
RTL_EQUIVALENCE_PLANT_MODULE := readout_collect
RTL_EQUIVALENCE_PLANT_REGISTER := g_quadrant[0].word[6][0]

# Print the modules of lock-step group $(1) with the reason and the port
# comparison. A module of the group PORTS whose ports agree fails.
define rtl_lockstep_group
	for module in $(RTL_LOCKSTEP_$(1)); do \
		log=$(RTL_EQUIVALENCE_DIR)/ports/$$module.log; status=0; \
		PORTS_ONLY=1 $(rtl_equivalence_env) $(RTL_EQUIVALENCE_JOB) $$module $(RTL_EQUIVALENCE_NEW) $(RTL_EQUIVALENCE_REF) \
			$(RTL_EQUIVALENCE_DIR)/ports/$$module > $$log 2>&1 || status=$$?; \
		ports=$$(sed -n "s/^rtl-equivalence: $$module \(ports .*\) between the releases/\1/p" $$log); \
		echo "rtl-equivalence: $$module left to lock-step, $(RTL_LOCKSTEP_$(1)_REASON) ($${ports:-ports not compared, see $$log})"; \
		if [ $$status -ne 0 ] && [ $$status -ne 10 ]; then wrong=$$((wrong + 1)); fi; \
		if [ $(1) = PORTS ] && [ $$status -ne 10 ]; then echo "rtl-equivalence: FAIL $$module is listed for its ports"; wrong=$$((wrong + 1)); fi; \
	done;
endef

.PHONY: rtl-equivalence rtl-equivalence-fails
rtl-equivalence: $(rtl_equivalence_reference_source)
	@mkdir -p $(RTL_EQUIVALENCE_DIR)/ports
	@declared=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$(find $(RTL_EQUIVALENCE_NEW) -name '*.sv') | sort); \
	listed=$$(printf '%s\n' $(RTL_EQUIVALENCE_MODULES) $(RTL_LOCKSTEP_MODULES) | sort); \
	if [ "$$declared" != "$$listed" ]; then \
		echo "rtl-equivalence: FAIL the lists do not name each module of $(RTL_EQUIVALENCE_NEW) once (< declared, > listed)"; \
		diff <(echo "$$declared") <(echo "$$listed") | grep '^[<>]'; exit 1; \
	fi
	@began=$$(date +%s); proved=0; failed=0; wrong=0; \
	for module in $(RTL_EQUIVALENCE_MODULES); do \
		log=$(RTL_EQUIVALENCE_DIR)/$$module.log; status=0; \
		$(rtl_equivalence_env) $(RTL_EQUIVALENCE_JOB) $$module $(RTL_EQUIVALENCE_NEW) $(RTL_EQUIVALENCE_REF) \
			$(RTL_EQUIVALENCE_DIR)/$$module > $$log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && tail -1 $$log | grep -q "^rtl-equivalence: $$module PASS"; then \
			proved=$$((proved + 1)); tail -1 $$log; \
		else \
			failed=$$((failed + 1)); \
			tail -1 $$log | grep "^rtl-equivalence: $$module FAIL" || echo "rtl-equivalence: $$module FAIL (exit status $$status)"; \
			grep "^rtl-equivalence:  " $$log; echo "  log $$log"; \
		fi; \
	done; \
	$(foreach group,$(RTL_LOCKSTEP_GROUPS),$(call rtl_lockstep_group,$(group))) \
	seconds=$$(( $$(date +%s) - began )); \
	if [ $$failed -eq 0 ] && [ $$wrong -eq 0 ]; then \
		echo "rtl-equivalence: PASS, $$proved modules proved, $(words $(RTL_LOCKSTEP_MODULES)) left to lock-step, $$seconds s"; \
	else \
		echo "rtl-equivalence: FAIL, $$failed of $(words $(RTL_EQUIVALENCE_MODULES)) proofs failed, $$wrong lock-step entries wrong, $$seconds s"; exit 1; \
	fi

# The planted bit must fail the module's proof, which must name the register
rtl-equivalence-fails: $(rtl_equivalence_reference_source)
	@rm -rf $(RTL_EQUIVALENCE_DIR)/planted_rtl && mkdir -p $(RTL_EQUIVALENCE_DIR) && cp -r $(RTL_EQUIVALENCE_NEW) $(RTL_EQUIVALENCE_DIR)/planted_rtl
	sed -f $(RTL_EQUIVALENCE_PLANT) $(RTL_EQUIVALENCE_NEW)/$(RTL_EQUIVALENCE_PLANT_FILE) > $(RTL_EQUIVALENCE_DIR)/planted_rtl/$(RTL_EQUIVALENCE_PLANT_FILE)
	@! cmp -s $(RTL_EQUIVALENCE_NEW)/$(RTL_EQUIVALENCE_PLANT_FILE) $(RTL_EQUIVALENCE_DIR)/planted_rtl/$(RTL_EQUIVALENCE_PLANT_FILE) || \
		{ echo "rtl-equivalence-fails: FAIL $(RTL_EQUIVALENCE_PLANT) changes nothing in $(RTL_EQUIVALENCE_PLANT_FILE)"; exit 1; }
	@log=$(RTL_EQUIVALENCE_DIR)/planted.log; status=0; \
	$(rtl_equivalence_env) $(RTL_EQUIVALENCE_JOB) $(RTL_EQUIVALENCE_PLANT_MODULE) $(RTL_EQUIVALENCE_DIR)/planted_rtl $(RTL_EQUIVALENCE_REF) \
		$(RTL_EQUIVALENCE_DIR)/planted > $$log 2>&1 || status=$$?; \
	grep "^rtl-equivalence:  \|^rtl-equivalence: $(RTL_EQUIVALENCE_PLANT_MODULE) \(PASS\|FAIL\)" $$log; \
	if [ $$status -eq 0 ]; then echo "rtl-equivalence-fails: FAIL the planted bit passed"; exit 1; fi; \
	grep -qF "suspect: $(RTL_EQUIVALENCE_PLANT_REGISTER)" $$log || \
		{ echo "rtl-equivalence-fails: FAIL $(RTL_EQUIVALENCE_PLANT_REGISTER) was not named, see $$log"; exit 1; }; \
	echo "rtl-equivalence-fails: failure detected"
