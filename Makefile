include tools/flow.mk

THREADS ?= 8
BUILD := build/flow

# RELEASES
# Release 2.1 is the clock-gated eight-lane block, which make builds by
# default. Release 2.0 (the eight-lane derivative) and release 1.2 (six lanes,
# the frozen top and its ECO) build with RELEASE=2.0 and RELEASE=1.2 into
# folders of their own, by make release-2.0 and make release-1.2.
RELEASE ?= 2.1
ifeq ($(RELEASE),1.2)
export LANE_LEVEL := fbc_lane
export TOP_LEVEL := fbc_top
FLOORPLAN_VARIANT := fbc
LANE_DESIGN := designs/fbc_lane.json
else ifeq ($(RELEASE),2.0)
export LANE_LEVEL := fbc8_lane
export TOP_LEVEL := fbc8_top
FLOORPLAN_VARIANT := fbc8
LANE_DESIGN := designs/fbc_lane.json
else ifeq ($(RELEASE),2.1)
export LANE_LEVEL := fbc8lp_lane
export TOP_LEVEL := fbc8lp_top
FLOORPLAN_VARIANT := fbc8lp
LANE_DESIGN := designs/fbc8lp_lane.json
else
$(error RELEASE must be 1.2, 2.0 or 2.1)
endif
LANE := $(BUILD)/$(LANE_LEVEL)
TOP := $(BUILD)/$(TOP_LEVEL)
TOP_ECO := $(BUILD)/$(TOP_LEVEL)_eco
# The top that the own checks and the views read: for releases 1.2.1 and
# 2.0.1 the top after its functional ECO
ifeq ($(RELEASE),2.1)
FINAL_TOP_LEVEL := $(TOP_LEVEL)
else
FINAL_TOP_LEVEL := $(TOP_LEVEL)_eco
endif
FINAL_TOP := $(BUILD)/$(FINAL_TOP_LEVEL)
# Release 2.1's lane keeps release 2.0's pins, budgets and constraints.
ifeq ($(RELEASE),2.1)
export LANE_CONSTRAINTS := fbc8_lane
else
export LANE_CONSTRAINTS := $(LANE_LEVEL)
endif
LANE_SDC := constraints/$(LANE_CONSTRAINTS).func.sdc
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call design_files,$(LANE_DESIGN))

# DERIVATIVE SOURCES
# The derivative's top is the frozen top RTL at NUM_LANES = 8 with release
# 1.2's AHB slave. Its sources are the committed files with the ECO's patches
# and its own applied to copies, like the ECO's (TOP FUNCTIONAL ECO below).
# The STATUS mend joins them for release 2.1 and for release 2.0's ECO.
DERIVATIVE_SRC := build/fbc8/src
DERIVATIVE_PATCHES := eco/ahb_slave_reset.patch eco/top_bench.patch derivative/num_lanes.patch \
    derivative/top_bench.patch derivative/sim_checks_tb.patch
STATUS_PATCHES := $(DERIVATIVE_PATCHES) eco/status_ready.patch
DERIVATIVE_DESIGN := $(DERIVATIVE_SRC)/design.json

# The stamp stands beside the folder, which the script empties.
build/fbc8/patches.hash: FORCE
	@$(call stamp,$@,$(DERIVATIVE_PATCHES) scripts/eco_sources.py design.json rtl/top/fbc_top.sv \
	    rtl/top/fbc_ahb_slave.sv tb/fbc_tb.sv tb/fbc_reset_tb.sv tb/fbc_credit_monitor.sv,)

$(DERIVATIVE_DESIGN): build/fbc8/patches.hash
	python3 scripts/eco_sources.py --out $(DERIVATIVE_SRC) $(DERIVATIVE_PATCHES)

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE_DESIGN)

# RELEASE 2.0.1 SOURCES
# Release 2.0's sources with the STATUS mend, which its ECO is checked
# against and which the lockstep benches run beside release 2.1.1's.
DERIVATIVE_ECO_SRC := build/fbc8_eco/src
DERIVATIVE_ECO_DESIGN := $(DERIVATIVE_ECO_SRC)/design.json

build/fbc8_eco/patches.hash: FORCE
	@$(call stamp,$@,$(STATUS_PATCHES) scripts/eco_sources.py design.json rtl/top/fbc_top.sv \
	    rtl/top/fbc_ahb_slave.sv tb/fbc_tb.sv tb/fbc_reset_tb.sv tb/fbc_credit_monitor.sv,)

$(DERIVATIVE_ECO_DESIGN): build/fbc8_eco/patches.hash
	python3 scripts/eco_sources.py --out $(DERIVATIVE_ECO_SRC) $(STATUS_PATCHES)

# RELEASE 2.1 SOURCES
# Release 2.1's top is release 2.0's with the STATUS mend and the gated lane
# files of designs/fbc8lp_lane.json in place of the lane files of the same
# name.
GATED_SRC := build/fbc8lp/src
GATED_DESIGN := $(GATED_SRC)/design.json

build/fbc8lp/patches.hash: FORCE
	@$(call stamp,$@,$(STATUS_PATCHES) scripts/eco_sources.py design.json designs/fbc8lp_lane.json rtl/top/fbc_top.sv \
	    rtl/top/fbc_ahb_slave.sv tb/fbc_tb.sv tb/fbc_reset_tb.sv tb/fbc_credit_monitor.sv,)

$(GATED_DESIGN): build/fbc8lp/patches.hash
	python3 scripts/eco_sources.py --out $(GATED_SRC) --lane-design designs/fbc8lp_lane.json $(STATUS_PATCHES)

.PHONY: gated-sources
gated-sources: $(GATED_DESIGN)

# The derivative carries release 1.2's slave, so its reset check also ties
# HREADY to HREADYOUT.
ifeq ($(RELEASE),1.2)
TOP_DESIGN := design.json
RESET_CHECKS := --check reset
else ifeq ($(RELEASE),2.0)
TOP_DESIGN := $(DERIVATIVE_DESIGN)
RESET_CHECKS := --check reset --check eco-reset
else
TOP_DESIGN := $(GATED_DESIGN)
RESET_CHECKS := --check reset --check eco-reset
endif
TOP_RTL = $(call design_files,$(TOP_DESIGN))

COMMON_TCL := flow/common/technology.tcl flow/common/libraries.tcl flow/common/procs.tcl flow/common/cells.tcl
SCAN_FILES := flow/common/scan.tcl scripts/scan_chains.py
REPAIR_TCL := flow/common/technology.tcl flow/common/corners.tcl flow/common/cells.tcl flow/common/procs.tcl flow/common/layout.tcl tools/pnr_hooks.tcl

# A stage runs again only when the hash of what it reads has moved. Every
# hash rule runs on each call, and rewrites its file only on a change.
stamp = python3 scripts/stamp.py $(1) $(2) --text "$(3)"

# A failed stage prints the tail of its log.
define logged
	$(info $(2))
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

.PHONY: all check FORCE synth-lane place-lane abstract-lane synth-top place-top equivalence-lane \
    cts-lane route-lane gds-lane cts-top route-top gds-top signoff-lane signoff-top signoff \
    early-lane early-top early-top-placed check-floorplan check-floorplan-top congestion-top pictures ci-flow clean-flow \
    check-ir-sum check-context-loop flat-timing check-floorplan-freeze reset-xcheck reset-xcheck-eco credit-round-trip lane-assertions prove-lane-mutant8 \
    scan-shift-lane scan-shift-top pin-tables views signoff-top-eco eco-function

all: place-top

check:
	bash tests/run_checks.sh

FORCE:

synth-lane: $(LANE)/1_synth.done
place-lane: $(LANE)/3_place.done
abstract-lane: $(LANE)/7_abstract.done
cts-lane: $(LANE)/4_cts.done
route-lane: $(LANE)/5_route.done
gds-lane: $(LANE)/6_final.done
synth-top: $(TOP)/1_synth.done
place-top: $(TOP)/3_place.done
cts-top: $(TOP)/4_cts.done
route-top: $(TOP)/5_route.done
gds-top: $(TOP)/6_final.done
equivalence-lane: $(LANE)/5_equivalence.done
pictures: $(LANE)/fbc_lane_place.png $(TOP)/fbc_top_place.png $(LANE)/fbc_lane_route.png $(TOP)/fbc_top_route.png \
    $(FINAL_TOP)/fbc_top_route.png

ci-flow: synth-lane place-lane equivalence-lane early-lane check-floorplan synth-top early-top

clean-flow:
	rm -rf $(BUILD)

# LANE SYNTHESIS
LANE_SYNTH_ENV = SYNTH_TOP=fbc_lane SYNTH_OUT_DIR=$(LANE) SYNTH_SOURCES="$(LANE_RTL)" \
    SYNTH_SDC=$(LANE_SDC) SYNTH_BLACKBOXES= SYNTH_EXTRA_LIBS= SYNTH_EXTRA_LEFS= \
    NUM_CORES=$(THREADS)

$(LANE)/1_synth.hash: FORCE
	@$(call stamp,$@,tools/synth.tcl flow/common/cells.tcl $(LANE_SDC) $(LANE_RTL),$(SYNTH_VERSION) $(LANE_RTL))

$(LANE)/1_synth.done: $(LANE)/1_synth.hash
	rm -rf $(LANE)/stages
	$(call logged,$(LANE)/1_synth.log,env $(LANE_SYNTH_ENV) $(SYNTHESIZE))
	@grep -h "^cells\|^area\|^worst" $(LANE)/synth_results.txt
	@touch $@

# LANE LAYOUT
# Release 2.1's lane orders its scan chains by clock gate (flow/common/scan.tcl).
ifeq ($(RELEASE),2.1)
LANE_SCAN_ORDER := gate
else
LANE_SCAN_ORDER :=
endif
LANE_ENV = RESULTS_DIR=$(LANE) EXTRA_LEFS= EXTRA_LIBS= SDC_FILE=$(LANE_SDC) FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT) \
    SCAN_ORDER=$(LANE_SCAN_ORDER)

$(LANE)/2_1_floorplan.hash: $(LANE)/1_synth.done FORCE
	@$(call stamp,$@,$(LANE)/1_synth.v flow/lane/floorplan.tcl scripts/floorplan.py $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/2_1_floorplan.done: $(LANE)/2_1_floorplan.hash
	$(call logged,$(LANE)/2_1_floorplan.log,env $(LANE_ENV) $(PNR) flow/lane/floorplan.tcl)
	@touch $@

$(LANE)/2_2_scan.hash: $(LANE)/2_1_floorplan.done FORCE
	@$(call stamp,$@,$(LANE)/2_1_floorplan.def flow/lane/scan.tcl $(SCAN_FILES) $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION) $(LANE_SCAN_ORDER))

$(LANE)/2_2_scan.done: $(LANE)/2_2_scan.hash
	$(call logged,$(LANE)/2_2_scan.log,env $(LANE_ENV) $(PNR) flow/lane/scan.tcl)
	@touch $@

$(LANE)/2_3_pdn.hash: $(LANE)/2_2_scan.done FORCE
	@$(call stamp,$@,$(LANE)/2_2_scan.def flow/lane/pdn.tcl $(COMMON_TCL),$(PNR_VERSION))

$(LANE)/2_3_pdn.done: $(LANE)/2_3_pdn.hash
	$(call logged,$(LANE)/2_3_pdn.log,env $(LANE_ENV) $(PNR) flow/lane/pdn.tcl)
	@touch $@

$(LANE)/3_place.hash: $(LANE)/2_3_pdn.done FORCE
	@$(call stamp,$@,$(LANE)/2_3_pdn.def flow/lane/place.tcl $(SCAN_FILES) $(COMMON_TCL) $(LANE_SDC) $(LANE_RTL),$(PNR_VERSION) $(LANE_SCAN_ORDER))

$(LANE)/3_place.done: $(LANE)/3_place.hash
	$(call logged,$(LANE)/3_place.log,env $(LANE_ENV) RTL_FILES="$(LANE_RTL)" $(PNR) flow/lane/place.tcl)
	@grep -h "^worst slack\|^tns\|^context\|^port" $(LANE)/3_place.log
	@touch $@

# HOLD CELLS
# Hold at ports and SRAM pins needs 20 to 50 ps, which took three to five
# buffers an end (run trial-4), so hold repair may use the delay cells.
HOLD_CELLS := */HB*

# LANE CLOCK TREE
# The hold margin covers the few picoseconds by which flat timing at the top
# reads hold inside a lane worse than the lane alone.
LANE_HOLD_MARGIN ?= 10
LANE_REPAIR_ENV = $(LANE_ENV) HOLD_MARGIN=$(LANE_HOLD_MARGIN) CTS_OPTIONS="$(LANE_CTS_OPTIONS)" \
    HOLD_CELLS="$(HOLD_CELLS)" HOLD_OPTIONS="$(LANE_HOLD_OPTIONS)"
LANE_REPAIR_TEXT = $(PNR_VERSION) $(LANE_HOLD_MARGIN) $(HOLD_CELLS) $(LANE_HOLD_OPTIONS)

$(LANE)/4_cts.hash: $(LANE)/3_place.done FORCE
	@$(call stamp,$@,$(LANE)/3_place.def flow/lane/cts.tcl $(REPAIR_TCL) $(LANE_SDC),$(LANE_REPAIR_TEXT) $(LANE_CTS_OPTIONS))

$(LANE)/4_cts.done: $(LANE)/4_cts.hash
	$(call logged,$(LANE)/4_cts.log,env $(LANE_REPAIR_ENV) $(PNR) flow/lane/cts.tcl)
	@grep -h "^worst slack\|^tns\|^clock: [0-9]* port" $(LANE)/4_cts.log
	@touch $@

# LANE ROUTE
# Detailed routing starts only from a global route without overflow whose
# setup slack is above minus the floor.
ROUTE_SETUP_FLOOR ?= 10

$(LANE)/5_route.hash: $(LANE)/4_cts.done FORCE
	@$(call stamp,$@,$(LANE)/4_cts.def flow/lane/route.tcl $(REPAIR_TCL) $(LANE_SDC),$(LANE_REPAIR_TEXT) $(ROUTE_SETUP_FLOOR))

$(LANE)/5_route.done: $(LANE)/5_route.hash
	$(call logged,$(LANE)/5_route.log,env $(LANE_REPAIR_ENV) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) $(PNR) flow/lane/route.tcl)
	@grep -h "^worst slack\|^tns\|^route:" $(LANE)/5_route.log
	@touch $@

# LANE ECO
# The routed lane is extracted, and setup and hold are repaired in place where
# setup misses or hold reads under 8 ps, back to the lane's margin. Since hold
# repair keeps to the ends that miss, extraction took the lane's hold from the
# 10 ps of global routes to 3.7 ps (run trial-6), less than flat timing needs.
# Otherwise the stage passes the routed lane on.
LANE_ECO_HOLD ?= 8

$(LANE)/5_eco.hash: $(LANE)/5_route.done FORCE
	@$(call stamp,$@,$(LANE)/5_route.def flow/common/eco.tcl $(REPAIR_TCL) $(LANE_SDC),$(LANE_REPAIR_TEXT) $(LANE_ECO_HOLD))

$(LANE)/5_eco.done: $(LANE)/5_eco.hash
	$(call logged,$(LANE)/5_eco.log,env $(LANE_REPAIR_ENV) SDC_FILE=$(LANE_SDC) ECO_HOLD_FLOOR=$(LANE_ECO_HOLD) \
	    ECO_HOLD_MARGIN=$(LANE_HOLD_MARGIN) $(PNR) flow/common/eco.tcl)
	@grep -h "^worst slack\|^tns\|^eco:" $(LANE)/5_eco.log
	@touch $@

# LANE FINAL
$(LANE)/6_final.hash: $(LANE)/5_eco.done FORCE
	@$(call stamp,$@,$(LANE)/5_eco.def flow/common/final.tcl $(REPAIR_TCL) $(LANE_SDC) scripts/stream_gds.py,$(PNR_VERSION))

$(LANE)/6_final.done: $(LANE)/6_final.hash
	$(call logged,$(LANE)/6_final.log,env $(LANE_ENV) SDC_FILE=$(LANE_SDC) $(PNR) flow/common/final.tcl)
	$(call logged,$(LANE)/6_gds.log,python3 scripts/stream_gds.py --def $(LANE)/6_final.def --out $(LANE)/6_final.gds \
	    --allow-empty 'fake.*')
	@grep -h "^worst slack\|^tns\|^final:" $(LANE)/6_final.log
	@touch $@

# LANE ABSTRACTS
# One session a corner, since a view written with several corners loaded
# takes the slow clock-to-output. The placed lane's views in $(LANE) serve the
# top's synthesis and the early checks, the routed lane's in $(LANE_VIEWS) the
# top's layout and its sign-off.
LANE_VIEWS := $(LANE)/routed

$(LANE)/4_abstract.hash: $(LANE)/3_place.done FORCE
	@$(call stamp,$@,$(LANE)/3_place.def flow/lane/abstract.tcl $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/4_abstract.done: $(LANE)/4_abstract.hash
	$(call logged,$(LANE)/4_abstract_SS.log,env $(LANE_ENV) CORNER=SS $(PNR) flow/lane/abstract.tcl)
	$(call logged,$(LANE)/4_abstract_TT.log,env $(LANE_ENV) CORNER=TT $(PNR) flow/lane/abstract.tcl)
	$(call logged,$(LANE)/4_abstract_FF.log,env $(LANE_ENV) CORNER=FF $(PNR) flow/lane/abstract.tcl)
	@touch $@

$(LANE)/7_abstract.hash: $(LANE)/6_final.done FORCE
	@$(call stamp,$@,$(LANE)/6_final.def flow/lane/views.tcl $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/7_abstract.done: $(LANE)/7_abstract.hash
	@mkdir -p $(LANE_VIEWS)
	$(call logged,$(LANE)/7_abstract_SS.log,env $(LANE_ENV) VIEW_DIR=$(LANE_VIEWS) CORNER=SS $(PNR) flow/lane/views.tcl)
	$(call logged,$(LANE)/7_abstract_TT.log,env $(LANE_ENV) VIEW_DIR=$(LANE_VIEWS) CORNER=TT $(PNR) flow/lane/views.tcl)
	$(call logged,$(LANE)/7_abstract_FF.log,env $(LANE_ENV) VIEW_DIR=$(LANE_VIEWS) CORNER=FF $(PNR) flow/lane/views.tcl)
	@touch $@

# LANE CHECKS
NLDM = $(PLATFORM_DIR)/lib/NLDM
LANE_LIBS = $(foreach vt,R L SL,$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
        $(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
        $(NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
    $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeram7_64x256.lib

$(LANE)/5_equivalence.hash: $(LANE)/3_place.done FORCE
	@$(call stamp,$@,$(LANE)/3_place.v tools/equivalence.py $(LANE_RTL),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(LANE)/5_equivalence.done: $(LANE)/5_equivalence.hash
	$(call logged,$(LANE)/5_equivalence.log,$(EQUIVALENCE) --top fbc_lane --netlist $(LANE)/3_place.v \
	    --stages $(LANE)/stages --work $(LANE)/equivalence $(addprefix --lib ,$(LANE_LIBS)) \
	    --clock clk_core --const scan_en=0 --remove-port scan_out --ignore-cells 'TAPCELL*' $(LANE_RTL))
	@tail -n 3 $(LANE)/5_equivalence.log
	@touch $@

early-lane: $(LANE)/3_place.done
	signoff run signoff/$(LANE_LEVEL).toml -j $(THREADS) --out $(BUILD)/early/$(LANE_LEVEL) --early $(LANE)/3_place.def

check-floorplan: $(LANE)/3_place.done
	python3 scripts/check_floorplan.py lane $(LANE) --variant $(FLOORPLAN_VARIANT)

# TOP SYNTHESIS
# The lanes are black boxes, timed by the slow view of the placed lane.
TOP_SYNTH_ENV = SYNTH_TOP=fbc_top SYNTH_OUT_DIR=$(TOP) SYNTH_SOURCES="$(TOP_RTL)" \
    SYNTH_SDC=constraints/fbc_top.func.sdc SYNTH_BLACKBOXES=fbc_lane \
    SYNTH_EXTRA_LIBS=$(LANE)/fbc_lane_SS.lib SYNTH_EXTRA_LEFS=$(LANE)/fbc_lane.lef NUM_CORES=$(THREADS)

$(TOP)/1_synth.hash: $(LANE)/4_abstract.done $(TOP_DESIGN) FORCE
	@$(call stamp,$@,tools/synth.tcl flow/common/cells.tcl constraints/fbc_top.func.sdc $(TOP_RTL) $(LANE)/fbc_lane_SS.lib $(LANE)/fbc_lane.lef,$(SYNTH_VERSION) $(TOP_RTL))

$(TOP)/1_synth.done: $(TOP)/1_synth.hash
	rm -rf $(TOP)/stages
	$(call logged,$(TOP)/1_synth.log,env $(TOP_SYNTH_ENV) $(SYNTHESIZE))
	@grep -h "^cells\|^area\|^worst" $(TOP)/synth_results.txt
	@touch $@

# LANE BUDGET VIEWS
# The top's layout reads the lane through views whose arcs take the lane's
# whole budget at every port, so that its repair closes the top's share in
# each placement (budgets note, Budget views). The guard bands correct the
# views' measured error against the share, for outputs only: on trial-7a the
# views read the outputs' setup share of ports below 80 ps 17 to 24 ps too
# well, and their hold share a median 9 ps too badly, for which the top took
# 1,623 hold cells on the output link in trial-7b. For inputs the median
# error by group lay between -9 and +10 ps, 0.5 ps at the input link. A hold
# guard of -10 ps centred the outputs' error (trial-7e: median -0.7 ps) but
# its tail, up to +14.4 ps, left one pin 0.02 ps short of its budget. With
# -5 ps and the top's 3 ps hold margin an error of up to 8 ps is covered,
# which 26 of the 1,584 output link pins of trial-7e exceeded. The final
# stage, the views and sign-off read the lane's real views.
LANE_BUDGET_VIEWS := $(LANE)/budget
BUDGET_SETUP_GUARD_INPUT := 0
BUDGET_SETUP_GUARD_OUTPUT := 25
BUDGET_HOLD_GUARD_INPUT := 0
BUDGET_HOLD_GUARD_OUTPUT := -5

$(LANE)/7_budget.hash: $(LANE)/7_abstract.done FORCE
	@$(call stamp,$@,$(LANE)/6_final.v $(LANE)/6_final.spef $(LANE_VIEWS)/fbc_lane_SS.lib $(LANE_VIEWS)/fbc_lane_FF.lib \
	    scripts/budget_views.py scripts/lane_budgets.py flow/common/lane_budgets.tcl $(COMMON_TCL) $(LANE_SDC) \
	    constraints/fbc_top.func.sdc,$(PNR_VERSION) $(BUDGET_SETUP_GUARD_INPUT) $(BUDGET_SETUP_GUARD_OUTPUT) $(BUDGET_HOLD_GUARD_INPUT) $(BUDGET_HOLD_GUARD_OUTPUT))

$(LANE)/7_budget.done: $(LANE)/7_budget.hash
	$(call logged,$(LANE)/7_budget.log,python3 scripts/budget_views.py --lane-netlist $(LANE)/6_final.v \
	    --lane-spef $(LANE)/6_final.spef --views $(LANE_VIEWS) --top-sdc constraints/fbc_top.func.sdc \
	    --setup-guard-input $(BUDGET_SETUP_GUARD_INPUT) --setup-guard-output $(BUDGET_SETUP_GUARD_OUTPUT) \
	    --hold-guard-input $(BUDGET_HOLD_GUARD_INPUT) --hold-guard-output $(BUDGET_HOLD_GUARD_OUTPUT) \
	    --out $(LANE_BUDGET_VIEWS))
	@grep -h "^SS:\|^FF:" $(LANE)/7_budget.log
	@touch $@

# TOP LAYOUT
TOP_ENV = RESULTS_DIR=$(TOP) EXTRA_LEFS=$(LANE_VIEWS)/fbc_lane.lef EXTRA_LIBS=$(LANE_VIEWS)/fbc_lane_CORNER.lib \
    LANE_CHAINS=$(LANE)/3_chains.txt FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT)
# Release 2.1's top fences the frame descriptor's copy registers beside the
# pix_sof pin (flow/top/place.tcl).
ifeq ($(RELEASE),2.1)
FRAME_DESC_FENCE := west
else
FRAME_DESC_FENCE :=
endif
TOP_LAYOUT_ENV = $(TOP_ENV) EXTRA_LIBS=$(LANE_BUDGET_VIEWS)/fbc_lane_CORNER.lib FRAME_DESC_FENCE=$(FRAME_DESC_FENCE)
TOP_SDC := constraints/fbc_top.func.sdc
TOP_VIEWS = $(LANE_VIEWS)/fbc_lane.lef $(LANE_BUDGET_VIEWS)/fbc_lane_SS.lib $(LANE_BUDGET_VIEWS)/fbc_lane_FF.lib \
    $(LANE)/3_chains.txt
TOP_FINAL_VIEWS = $(LANE_VIEWS)/fbc_lane.lef $(LANE_VIEWS)/fbc_lane_SS.lib $(LANE_VIEWS)/fbc_lane_FF.lib

$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.done $(LANE)/7_abstract.done $(LANE)/7_budget.done FORCE
	@$(call stamp,$@,$(TOP)/1_synth.v $(TOP_VIEWS) flow/top/floorplan.tcl scripts/floorplan.py $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION))

$(TOP)/2_1_floorplan.done: $(TOP)/2_1_floorplan.hash
	$(call logged,$(TOP)/2_1_floorplan.log,env $(TOP_LAYOUT_ENV) $(PNR) flow/top/floorplan.tcl)
	@touch $@

$(TOP)/2_2_scan.hash: $(TOP)/2_1_floorplan.done FORCE
	@$(call stamp,$@,$(TOP)/2_1_floorplan.def $(TOP_VIEWS) flow/top/scan.tcl $(SCAN_FILES) $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION))

$(TOP)/2_2_scan.done: $(TOP)/2_2_scan.hash
	$(call logged,$(TOP)/2_2_scan.log,env $(TOP_LAYOUT_ENV) $(PNR) flow/top/scan.tcl)
	@touch $@

$(TOP)/2_3_pdn.hash: $(TOP)/2_2_scan.done FORCE
	@$(call stamp,$@,$(TOP)/2_2_scan.def $(TOP_VIEWS) flow/top/pdn.tcl $(COMMON_TCL),$(PNR_VERSION))

$(TOP)/2_3_pdn.done: $(TOP)/2_3_pdn.hash
	$(call logged,$(TOP)/2_3_pdn.log,env $(TOP_LAYOUT_ENV) $(PNR) flow/top/pdn.tcl)
	@touch $@

$(TOP)/3_place.hash: $(TOP)/2_3_pdn.done FORCE
	@$(call stamp,$@,$(TOP)/2_3_pdn.def $(TOP_VIEWS) flow/top/place.tcl $(SCAN_FILES) $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION) $(FRAME_DESC_FENCE))

$(TOP)/3_place.done: $(TOP)/3_place.hash
	$(call logged,$(TOP)/3_place.log,env $(TOP_LAYOUT_ENV) $(PNR) flow/top/place.tcl)
	@grep -h "^worst slack\|^tns\|^lane [0-9]\|crossing:" $(TOP)/3_place.log
	@touch $@

# TOP CLOCK TREE
# The lane's whole run read hold 0.05 ps above the flow's own figure, so the
# top's margin covers only the difference between estimates and extraction.
TOP_HOLD_MARGIN ?= 3
TOP_REPAIR_ENV = $(TOP_LAYOUT_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
    HOLD_CELLS="$(HOLD_CELLS)" HOLD_OPTIONS="$(TOP_HOLD_OPTIONS)"
TOP_REPAIR_TEXT = $(PNR_VERSION) $(TOP_HOLD_MARGIN) $(HOLD_CELLS) $(TOP_HOLD_OPTIONS)

$(TOP)/4_cts.hash: $(TOP)/3_place.done FORCE
	@$(call stamp,$@,$(TOP)/3_place.def $(TOP_VIEWS) flow/top/cts.tcl $(REPAIR_TCL) $(SCAN_FILES) scripts/scan_leaves.py $(TOP_SDC),$(TOP_REPAIR_TEXT) $(TOP_CTS_OPTIONS))

$(TOP)/4_cts.done: $(TOP)/4_cts.hash
	$(call logged,$(TOP)/4_cts.log,env $(TOP_REPAIR_ENV) $(PNR) flow/top/cts.tcl)
	@grep -h "^worst slack\|^tns\|^clock: " $(TOP)/4_cts.log
	@touch $@

# TOP ROUTE
$(TOP)/5_route.hash: $(TOP)/4_cts.done FORCE
	@$(call stamp,$@,$(TOP)/4_cts.def $(TOP_VIEWS) flow/top/route.tcl $(REPAIR_TCL) $(TOP_SDC),$(TOP_REPAIR_TEXT) $(ROUTE_SETUP_FLOOR))

$(TOP)/5_route.done: $(TOP)/5_route.hash
	$(call logged,$(TOP)/5_route.log,env $(TOP_REPAIR_ENV) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) $(PNR) flow/top/route.tcl)
	@grep -h "^worst slack\|^tns\|^route:" $(TOP)/5_route.log
	@touch $@

# TOP ECO
# The ECO keeps the top's own hold margin. In run trial-4 flat timing read
# one port 11 ps worse than the top alone and the ECO kept 12 ps for it; in
# run trial-6 the worst flat hold equals the top's own, at the same endpoint.
TOP_ECO_HOLD ?= $(TOP_HOLD_MARGIN)

# The derivative's flat timing read its core inputs' hold 7.3 ps below the
# top's own at FF (run d8-top-4), so its ECO repairs them with that guard.
ifneq ($(RELEASE),1.2)
ECO_INPUT_HOLD_GUARD := 10
ECO_INPUT_HOLD_PORTS := pix_* axi_*
TOP_ECO_GUARD = ECO_INPUT_HOLD_GUARD=$(ECO_INPUT_HOLD_GUARD) ECO_INPUT_HOLD_PORTS="$(ECO_INPUT_HOLD_PORTS)"
else
TOP_ECO_GUARD :=
endif

# Release 2.1's top also repairs setup under 5 ps and slew within 5% of its
# limit: its first full pass met setup by 0.2 ps in the flow and missed it by
# 2.9 ps at sign-off, which also read one pin's slew over the limit (run
# g8-top-4).
ifeq ($(RELEASE),2.1)
TOP_ECO_SETUP := 5
TOP_ECO_SLEW := 5
else
TOP_ECO_SETUP :=
TOP_ECO_SLEW :=
endif

$(TOP)/5_eco.hash: $(TOP)/5_route.done FORCE
	@$(call stamp,$@,$(TOP)/5_route.def $(TOP_VIEWS) flow/common/eco.tcl $(REPAIR_TCL) $(TOP_SDC),$(TOP_REPAIR_TEXT) $(TOP_ECO_HOLD) $(ECO_INPUT_HOLD_GUARD) $(ECO_INPUT_HOLD_PORTS) $(TOP_ECO_SETUP) $(TOP_ECO_SLEW))

$(TOP)/5_eco.done: $(TOP)/5_eco.hash
	$(call logged,$(TOP)/5_eco.log,env $(TOP_REPAIR_ENV) SDC_FILE=$(TOP_SDC) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD) ECO_SETUP_FLOOR=$(TOP_ECO_SETUP) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW) $(TOP_ECO_GUARD) \
	    $(PNR) flow/common/eco.tcl)
	@grep -h "^worst slack\|^tns\|^eco:" $(TOP)/5_eco.log
	@touch $@

# TOP FINAL
# The lane's GDS goes in as the child cell of every lane instance.
$(TOP)/6_final.hash: $(TOP)/5_eco.done $(LANE)/6_final.done FORCE
	@$(call stamp,$@,$(TOP)/5_eco.def $(TOP_FINAL_VIEWS) $(LANE)/6_final.gds flow/common/final.tcl $(REPAIR_TCL) $(TOP_SDC) scripts/stream_gds.py,$(PNR_VERSION))

$(TOP)/6_final.done: $(TOP)/6_final.hash
	$(call logged,$(TOP)/6_final.log,env $(TOP_ENV) SDC_FILE=$(TOP_SDC) $(PNR) flow/common/final.tcl)
	$(call logged,$(TOP)/6_gds.log,python3 scripts/stream_gds.py --def $(TOP)/6_final.def --out $(TOP)/6_final.gds \
	    --lef $(LANE_VIEWS)/fbc_lane.lef --block-gds $(LANE)/6_final.gds --allow-empty 'fake.*')
	@grep -h "^worst slack\|^tns\|^final:" $(TOP)/6_final.log
	@touch $@

# TOP FUNCTIONAL ECO
# Releases 1.2.1 and 2.0.1 change the top's RTL without touching the frozen
# RTL or the flow of the top that they start from: the patches in eco/ are
# applied to copies of the files they change, the patched RTL is synthesized
# for the equivalence check, and the ECO stage edits the signed-off top's
# final database at the changed registers. Release 1.2.1 makes both edits
# on release 1.1's top, the AHB slave's data phase and STATUS, and release
# 2.0.1 the STATUS edit on release 2.0's top, whose slave has the first.
ifeq ($(RELEASE),2.0)
ECO_DESIGN := $(DERIVATIVE_ECO_DESIGN)
ECO_EDITS := status
else
ECO_DESIGN := build/eco/src/design.json
ECO_EDITS := ahb_slave status
endif
ECO_TOP_RTL = $(call design_files,$(ECO_DESIGN))
ECO_SCRIPTS := flow/top/eco_functional.tcl $(foreach edit,$(ECO_EDITS),flow/top/eco_$(edit).tcl)

# Release 1.2.1's sources. The stamp stands beside the folder, which the
# script empties.
ECO_PATCHES := eco/ahb_slave_reset.patch eco/status_ready.patch eco/top_bench.patch

build/eco/patches.hash: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) scripts/eco_sources.py design.json $(call design_files,design.json) tb/fbc_tb.sv,)

build/eco/src/design.json: build/eco/patches.hash
	python3 scripts/eco_sources.py --out build/eco/src $(ECO_PATCHES)

.PHONY: eco-sources synth-top-eco eco-top
eco-sources: $(ECO_DESIGN)

ifneq ($(RELEASE),2.1)
$(TOP_ECO)/1_synth.hash: $(ECO_DESIGN) $(LANE)/4_abstract.done FORCE
	@$(call stamp,$@,tools/synth.tcl flow/common/cells.tcl constraints/fbc_top.func.sdc $(ECO_TOP_RTL) $(LANE)/fbc_lane_SS.lib $(LANE)/fbc_lane.lef,$(SYNTH_VERSION) $(ECO_TOP_RTL))

$(TOP_ECO)/1_synth.done: $(TOP_ECO)/1_synth.hash
	rm -rf $(TOP_ECO)/stages
	$(call logged,$(TOP_ECO)/1_synth.log,env $(TOP_SYNTH_ENV) SYNTH_OUT_DIR=$(TOP_ECO) SYNTH_SOURCES="$(ECO_TOP_RTL)" $(SYNTHESIZE))
	@grep -h "^cells\|^area\|^worst" $(TOP_ECO)/synth_results.txt
	@touch $@

synth-top-eco: $(TOP_ECO)/1_synth.done

# The ECO repairs hold only where it misses, back to the top's own margin.
$(TOP_ECO)/6_final.hash: $(TOP)/6_final.done $(LANE)/6_final.done FORCE
	@$(call stamp,$@,$(TOP)/6_final.odb $(TOP_FINAL_VIEWS) $(LANE)/6_final.gds $(ECO_SCRIPTS) $(REPAIR_TCL) $(TOP_SDC) scripts/stream_gds.py,$(PNR_VERSION) $(TOP_ECO_HOLD) $(ECO_EDITS))

$(TOP_ECO)/6_final.done: $(TOP_ECO)/6_final.hash
	$(call logged,$(TOP_ECO)/6_final.log,env $(TOP_ENV) RESULTS_DIR=$(TOP_ECO) ECO_START=$(TOP) SDC_FILE=$(TOP_SDC) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD) HOLD_CELLS="$(HOLD_CELLS)" HOLD_OPTIONS="$(TOP_HOLD_OPTIONS)" ECO_EDITS="$(ECO_EDITS)" \
	    $(PNR) flow/top/eco_functional.tcl)
	$(call logged,$(TOP_ECO)/6_gds.log,python3 scripts/stream_gds.py --def $(TOP_ECO)/6_final.def --out $(TOP_ECO)/6_final.gds \
	    --lef $(LANE_VIEWS)/fbc_lane.lef --block-gds $(LANE)/6_final.gds --allow-empty 'fake.*')
	@grep -h "^worst slack\|^tns\|^eco:" $(TOP_ECO)/6_final.log
	@touch $@

eco-top: $(TOP_ECO)/6_final.done $(TOP_ECO)/1_synth.done
endif

# TOP CONGESTION
# A global route of the placed top, for the ring sizes. Nothing is kept.
congestion-top: $(TOP)/3_place.done
	$(call logged,$(TOP)/3_congestion.log,env $(TOP_LAYOUT_ENV) $(PNR) flow/top/congestion.tcl)
	@grep -h -A11 "Final congestion report" $(TOP)/3_congestion.log
	@grep -h "Tightest" $(TOP)/3_congestion.log

# TOP CHECKS
early-top: $(TOP)/1_synth.done
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --out $(BUILD)/early/$(TOP_LEVEL) --early $(TOP)/1_synth.v \
	    -D lane_views=$(LANE)

early-top-placed: $(TOP)/3_place.done
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --out $(BUILD)/early/$(TOP_LEVEL).placed --early $(TOP)/3_place.def \
	    -D lane_views=$(LANE_VIEWS)

# The placement checks read the frozen top's placement, which the ECO keeps
# (sign-off's frozen check), and the SLVT share the ECO's final database.
check-floorplan-top: $(FINAL_TOP)/6_final.done
	python3 scripts/check_floorplan.py top $(TOP) --variant $(FLOORPLAN_VARIANT) --database $(FINAL_TOP)/6_final.odb

# SIGN-OFF
# Whole runs, one at a time, since a level's run can take most of the
# machine's memory. The top's run reads the lane's for its levels check.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff

signoff-lane: $(LANE)/6_final.done
	signoff run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LANE_LEVEL)

signoff-top: $(TOP)/6_final.done $(TOP_DESIGN) signoff-lane
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL) \
	    -D lane_run=$(SIGNOFF_OUT)/$(LANE_LEVEL)

# The ECO'd tops, after the lane. The tops that they start from are levels
# of releases 1.1 and 2.0, signed off in those releases' runs, and make
# signoff-top still signs them off alone.
ifneq ($(RELEASE),2.1)
signoff-top-eco: $(TOP_ECO)/6_final.done $(TOP_ECO)/1_synth.done $(ECO_DESIGN) signoff-lane
	signoff run signoff/$(TOP_LEVEL)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL)_eco \
	    -D lane_run=$(SIGNOFF_OUT)/$(LANE_LEVEL)

signoff: signoff-top-eco
	bash tests/run_checks.sh --routed
else
signoff: signoff-top
	bash tests/run_checks.sh --routed
endif

# IDLE POWER
# The routed lane with its clock running and no tile, by sign-off's power
# check on the idle testbench (releases 2.0 and 2.1).
LANE_IDLE_DESIGN := $(LANE_DESIGN:.json=_idle.json)

.PHONY: idle-power
idle-power: $(LANE)/6_final.done
	signoff run signoff/$(LANE_LEVEL)_idle.toml --only power -j $(SIGNOFF_JOBS) -D lane_design=$(LANE_IDLE_DESIGN) \
	    --out $(SIGNOFF_OUT)/$(LANE_LEVEL)_idle

# Releases 2.0 and 1.2 rebuilt and signed off as they were released, in their
# own folders.
.PHONY: release-2.0 release-1.2
release-2.0:
	$(MAKE) RELEASE=2.0 signoff

release-1.2:
	$(MAKE) RELEASE=1.2 signoff

# OWN CHECKS
# What the sign-off command does not judge: the two levels' IR drops added
# per rail, the context loop on the routed lane, and flat timing of the top
# with its lanes, each corner and mode in a session of its own beside each
# level alone.
FLAT_OUT := $(BUILD)/flat_timing

check-ir-sum:
	python3 scripts/check_ir_sum.py $(SIGNOFF_OUT)/$(LANE_LEVEL) $(SIGNOFF_OUT)/$(FINAL_TOP_LEVEL)

check-context-loop: $(LANE)/6_final.done
	env $(LANE_ENV) python3 scripts/check_context_loop.py run $(LANE)

flat-timing: private THREADS := 4
flat-timing: $(LANE)/6_final.done $(FINAL_TOP)/6_final.done $(LANE)/7_abstract.done
	python3 scripts/flat_timing.py --top-netlist $(FINAL_TOP)/6_final.v --lane-netlist $(LANE)/6_final.v \
	    --top-spef $(FINAL_TOP)/6_final.spef --lane-spef $(LANE)/6_final.spef --lane-views $(LANE_VIEWS) --out $(FLAT_OUT)

# Four-state reset of both levels, and the credit round trip of every lane
# under the top testbench's traffic.
reset-xcheck: $(TOP_DESIGN)
	python3 scripts/sim_checks.py $(RESET_CHECKS) --design $(TOP_DESIGN) --lane-design $(LANE_DESIGN) \
	    --work $(BUILD)/sim_checks/$(TOP_LEVEL)

credit-round-trip: $(TOP_DESIGN)
	python3 scripts/sim_checks.py --check credit --design $(TOP_DESIGN) --lane-design $(LANE_DESIGN) \
	    --work $(BUILD)/sim_checks/$(TOP_LEVEL)

# The derivative's raw tiles long past the fill, with the NoC at its write
# response limit.
.PHONY: raw-fill
raw-fill: $(TOP_DESIGN)
	python3 scripts/sim_checks.py --check raw-fill --design $(TOP_DESIGN) --lane-design $(LANE_DESIGN) \
	    --work $(BUILD)/sim_checks/$(TOP_LEVEL)

# The lane RTL's assertions, which sign-off's mutants check leaves out, and the
# pack RAM rules' checker bound into the packer (tb), in lane testbench runs.
lane-assertions:
	python3 scripts/sim_checks.py --check lane-assertions --lane-design $(LANE_DESIGN) --work $(BUILD)/sim_checks/$(LANE_LEVEL)

# Lane mutant 8 proved to change no lane output, unit by unit (tb/proofs).
# It takes about 15 minutes on three cores, so CI leaves it out.
prove-lane-mutant8:
	python3 tb/proofs/prove_lane_edit.py --work $(BUILD)/proofs/lane_mutant8 --jobs 3

# The function checks of both levels, as CI runs them.
.PHONY: lane-function top-function
lane-function:
	signoff run signoff/$(LANE_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/checks/signoff_lane_function

top-function: $(TOP_DESIGN)
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/checks/signoff_top_function

# The ECO's design, bench and lock, as CI runs them (RELEASE=1.2 or 2.0).
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP_LEVEL)_eco.toml --only lock,design,bench -j $(THREADS) \
	    --out build/checks/signoff_$(TOP_LEVEL)_eco_function

# The same four-state reset of the top on the ECO's RTL, with HREADY tied too.
reset-xcheck-eco: $(ECO_DESIGN)
	python3 scripts/sim_checks.py --check eco-reset --design $(ECO_DESIGN) --work $(BUILD)/sim_checks/$(TOP_LEVEL)_eco

# STATUS read back to back across core resets at varied phases, on the RTL
# of the release's final top.
ifeq ($(RELEASE),2.1)
STATUS_DESIGN := $(TOP_DESIGN)
else
STATUS_DESIGN := $(ECO_DESIGN)
endif

.PHONY: status-reads
status-reads: $(STATUS_DESIGN)
	python3 scripts/sim_checks.py --check status-reads --design $(STATUS_DESIGN) --lane-design $(LANE_DESIGN) \
	    --work $(BUILD)/sim_checks/$(TOP_LEVEL)

# A random pattern goes through every chain of a netlist in shift mode. The
# placed lane is checked in CI, together with the cases that must fail.
SCAN_OUT := $(BUILD)/scan_shift

scan-shift-lane: private THREADS := 4
scan-shift-lane: $(LANE)/3_place.done
	python3 scripts/scan_shift.py --netlist $(LANE)/3_place.v --chains $(LANE)/3_chains.txt \
	    --threads $(THREADS) --out $(SCAN_OUT)/$(LANE_LEVEL)
	SCAN_SHIFT_NETLIST=$(LANE)/3_place.v python3 -m pytest -q tests/test_scan_shift.py

scan-shift-top: private THREADS := 4
scan-shift-top: $(FINAL_TOP)/6_final.done $(LANE)/6_final.done
	python3 scripts/scan_shift.py --netlist $(FINAL_TOP)/6_final.v --lane-netlist $(LANE)/6_final.v \
	    --chains $(TOP)/4_chains.txt --lane-chains $(LANE)/3_chains.txt --threads $(THREADS) \
	    --out $(SCAN_OUT)/$(FINAL_TOP_LEVEL)

# The lane's utilization is judged on the routed lane, with its tree and
# hold buffers, and the SLVT share on the final database, fill and taps aside.
check-floorplan-freeze: $(LANE)/6_final.done
	python3 scripts/check_floorplan.py lane $(LANE) --variant $(FLOORPLAN_VARIANT) --def $(LANE)/5_route.def --freeze \
	    --database $(LANE)/6_final.odb

# LOCKSTEP
# Release 2.0's and release 2.1's RTL side by side, every lane and top output
# compared in every clock, and release 2.1's top under AXI stalls against the
# model.
.PHONY: lockstep
lockstep: $(DERIVATIVE_ECO_DESIGN) $(GATED_DESIGN)
	python3 scripts/lockstep.py --work $(BUILD)/lockstep

# ENABLE TABLE
# Release 2.1's gate duty in the lane testbench's workload, and each bank's
# estimated saving from release 2.0's lane power as its sign-off run reports
# it (make RELEASE=2.0 signoff-lane). The table is committed.
ENABLE_BASELINE ?= $(SIGNOFF_OUT)/fbc8_lane/power/instances.tsv

.PHONY: enable-table
enable-table:
	python3 scripts/enable_table.py --design designs/fbc8lp_lane.json --config signoff/fbc8lp_lane.toml \
	    --baseline $(ENABLE_BASELINE) --work $(BUILD)/enable_table --out doc/fbc8lp_enable_table.csv

# PIN TABLES
# The committed pin tables of both levels come from the floorplan script on
# the RTL's ports, and the tests fail when they differ from its output.
pin-tables:
	python3 scripts/pin_tables.py --out doc

# PICTURES
# The viewer leaves out cells that are under a pixel, so each level is drawn
# finely and then scaled down to a small file.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl
SHRINK = convert -resize 60% -colors 64

$(LANE)/fbc_lane_place.png: $(LANE)/3_place.done
	$(call logged,$(LANE)/picture.log,env $(LANE_ENV) PICTURE_DEF=$(LANE)/3_place.def PICTURE_PNG=$(LANE)/picture_full.png \
	    PICTURE_RESOLUTION=0.12 $(PICTURE))
	$(SHRINK) $(LANE)/picture_full.png $@

$(LANE)/fbc_lane_route.png: $(LANE)/6_final.done
	$(call logged,$(LANE)/picture_route.log,env $(LANE_ENV) PICTURE_DEF=$(LANE)/6_final.def \
	    PICTURE_PNG=$(LANE)/picture_route_full.png PICTURE_RESOLUTION=0.12 $(PICTURE))
	$(SHRINK) $(LANE)/picture_route_full.png $@

$(TOP)/fbc_top_route.png: $(TOP)/6_final.done
	$(call logged,$(TOP)/picture_route.log,env $(TOP_ENV) PICTURE_DEF=$(TOP)/6_final.def \
	    PICTURE_PNG=$(TOP)/picture_route_full.png PICTURE_RESOLUTION=0.25 $(PICTURE))
	$(SHRINK) $(TOP)/picture_route_full.png $@

ifneq ($(RELEASE),2.1)
$(TOP_ECO)/fbc_top_route.png: $(TOP_ECO)/6_final.done
	$(call logged,$(TOP_ECO)/picture_route.log,env $(TOP_ENV) PICTURE_DEF=$(TOP_ECO)/6_final.def \
	    PICTURE_PNG=$(TOP_ECO)/picture_route_full.png PICTURE_RESOLUTION=0.25 $(PICTURE))
	$(SHRINK) $(TOP_ECO)/picture_route_full.png $@
endif

$(TOP)/fbc_top_place.png: $(TOP)/3_place.done
	$(call logged,$(TOP)/picture.log,env $(TOP_ENV) PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$(TOP)/picture_full.png \
	    PICTURE_RESOLUTION=0.25 $(PICTURE))
	$(SHRINK) $(TOP)/picture_full.png $@

# HAND-OFF VIEWS
# Both levels' GDS, LEF, Liberty, netlists, SPEF and SDC in one folder, then
# each read back once by the tool that uses it. The constraints are written
# for each corner, since their port delays are resolved against that corner's
# clock arrivals.
VIEWS_OUT ?= build/views

views: $(LANE)/6_final.done $(LANE)/7_abstract.done $(FINAL_TOP)/6_final.done
	python3 scripts/views.py write --out $(VIEWS_OUT) --lane $(LANE) --top $(FINAL_TOP) --lane-views $(LANE_VIEWS) \
	    --lane-env "$(LANE_ENV)" --top-env "$(TOP_ENV) RESULTS_DIR=$(FINAL_TOP)"
	python3 scripts/views.py check --views $(VIEWS_OUT)

# LANE BUDGETS
# The top's share of every lane port budget in each lane's placement,
# beside the lane's own share, from flat timing of the routed levels.
LANE_BUDGETS_OUT := $(BUILD)/lane_budgets

.PHONY: lane-budgets
lane-budgets: private THREADS := 4
lane-budgets: $(LANE)/6_final.done $(FINAL_TOP)/6_final.done
	python3 scripts/lane_budgets.py --top-netlist $(FINAL_TOP)/6_final.v --top-spef $(FINAL_TOP)/6_final.spef \
	    --top-def $(FINAL_TOP)/6_final.def --lane-netlist $(LANE)/6_final.v --lane-spef $(LANE)/6_final.spef \
	    --out $(LANE_BUDGETS_OUT)
