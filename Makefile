include tools/flow.mk

THREADS ?= 8
BUILD := build/flow
LANE := $(BUILD)/fbc_lane
TOP := $(BUILD)/fbc_top
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call design_files,designs/fbc_lane.json)
TOP_RTL ?= $(call design_files,design.json)

COMMON_TCL := flow/common/libraries.tcl flow/common/procs.tcl flow/common/cells.tcl
SCAN_FILES := flow/common/scan.tcl scripts/scan_chains.py

# A stage runs again only when the hash of what it reads has moved. Every
# hash rule runs on each call, and rewrites its file only on a change.
stamp = python3 scripts/stamp.py $(1) $(2) --text "$(3)"

# The log of a failed stage ends in its tail.
define logged
	$(info $(2))
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

.PHONY: all check FORCE synth-lane place-lane abstract-lane synth-top place-top equivalence-lane \
    early-lane early-top early-top-placed check-floorplan check-floorplan-top congestion-top pictures ci-flow clean-flow

all: place-top

check:
	bash tests/run_checks.sh

FORCE:

synth-lane: $(LANE)/1_synth.done
place-lane: $(LANE)/3_place.done
abstract-lane: $(LANE)/4_abstract.done
synth-top: $(TOP)/1_synth.done
place-top: $(TOP)/3_place.done
equivalence-lane: $(LANE)/5_equivalence.done
pictures: $(LANE)/fbc_lane_place.png $(TOP)/fbc_top_place.png

ci-flow: synth-lane place-lane equivalence-lane early-lane check-floorplan synth-top early-top

clean-flow:
	rm -rf $(BUILD)

# LANE SYNTHESIS
LANE_SYNTH_ENV = SYNTH_TOP=fbc_lane SYNTH_OUT_DIR=$(LANE) SYNTH_SOURCES="$(LANE_RTL)" \
    SYNTH_SDC=constraints/fbc_lane.func.sdc SYNTH_BLACKBOXES= SYNTH_EXTRA_LIBS= SYNTH_EXTRA_LEFS= \
    NUM_CORES=$(THREADS)

$(LANE)/1_synth.hash: FORCE
	@$(call stamp,$@,tools/synth.tcl flow/common/cells.tcl constraints/fbc_lane.func.sdc $(LANE_RTL),$(SYNTH_VERSION) $(LANE_RTL))

$(LANE)/1_synth.done: $(LANE)/1_synth.hash
	rm -rf $(LANE)/stages
	$(call logged,$(LANE)/1_synth.log,env $(LANE_SYNTH_ENV) $(SYNTHESIZE))
	@grep -h "^cells\|^area\|^worst" $(LANE)/synth_results.txt
	@touch $@

# LANE LAYOUT
LANE_ENV = RESULTS_DIR=$(LANE) EXTRA_LEFS= EXTRA_LIBS=
LANE_SDC := constraints/fbc_lane.func.sdc

$(LANE)/2_1_floorplan.hash: $(LANE)/1_synth.done FORCE
	@$(call stamp,$@,$(LANE)/1_synth.v flow/lane/floorplan.tcl scripts/floorplan.py $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/2_1_floorplan.done: $(LANE)/2_1_floorplan.hash
	$(call logged,$(LANE)/2_1_floorplan.log,env $(LANE_ENV) $(PNR) flow/lane/floorplan.tcl)
	@touch $@

$(LANE)/2_2_scan.hash: $(LANE)/2_1_floorplan.done FORCE
	@$(call stamp,$@,$(LANE)/2_1_floorplan.def flow/lane/scan.tcl $(SCAN_FILES) $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/2_2_scan.done: $(LANE)/2_2_scan.hash
	$(call logged,$(LANE)/2_2_scan.log,env $(LANE_ENV) $(PNR) flow/lane/scan.tcl)
	@touch $@

$(LANE)/2_3_pdn.hash: $(LANE)/2_2_scan.done FORCE
	@$(call stamp,$@,$(LANE)/2_2_scan.def flow/lane/pdn.tcl $(COMMON_TCL),$(PNR_VERSION))

$(LANE)/2_3_pdn.done: $(LANE)/2_3_pdn.hash
	$(call logged,$(LANE)/2_3_pdn.log,env $(LANE_ENV) $(PNR) flow/lane/pdn.tcl)
	@touch $@

$(LANE)/3_place.hash: $(LANE)/2_3_pdn.done FORCE
	@$(call stamp,$@,$(LANE)/2_3_pdn.def flow/lane/place.tcl $(SCAN_FILES) $(COMMON_TCL) $(LANE_SDC) $(LANE_RTL),$(PNR_VERSION))

$(LANE)/3_place.done: $(LANE)/3_place.hash
	$(call logged,$(LANE)/3_place.log,env $(LANE_ENV) RTL_FILES="$(LANE_RTL)" $(PNR) flow/lane/place.tcl)
	@grep -h "^worst slack\|^tns\|^context\|^port" $(LANE)/3_place.log
	@touch $@

# LANE ABSTRACT
# One session a corner, since a view written with several corners loaded
# takes the slow clock-to-output.
$(LANE)/4_abstract.hash: $(LANE)/3_place.done FORCE
	@$(call stamp,$@,$(LANE)/3_place.def flow/lane/abstract.tcl $(COMMON_TCL) $(LANE_SDC),$(PNR_VERSION))

$(LANE)/4_abstract.done: $(LANE)/4_abstract.hash
	$(call logged,$(LANE)/4_abstract_SS.log,env $(LANE_ENV) CORNER=SS $(PNR) flow/lane/abstract.tcl)
	$(call logged,$(LANE)/4_abstract_TT.log,env $(LANE_ENV) CORNER=TT $(PNR) flow/lane/abstract.tcl)
	$(call logged,$(LANE)/4_abstract_FF.log,env $(LANE_ENV) CORNER=FF $(PNR) flow/lane/abstract.tcl)
	@touch $@

# LANE CHECKS
LANE_LIBS = $(foreach vt,R L SL,$(foreach group,SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

$(LANE)/5_equivalence.hash: $(LANE)/3_place.done FORCE
	@$(call stamp,$@,$(LANE)/3_place.v tools/equivalence.py $(LANE_RTL),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(LANE)/5_equivalence.done: $(LANE)/5_equivalence.hash
	$(call logged,$(LANE)/5_equivalence.log,$(EQUIVALENCE) --top fbc_lane --netlist $(LANE)/3_place.v \
	    --stages $(LANE)/stages --work $(LANE)/equivalence $(addprefix --lib ,$(LANE_LIBS)) \
	    --clock clk_core --const scan_en=0 --remove-port scan_out --ignore-cells 'TAPCELL*' $(LANE_RTL))
	@tail -n 3 $(LANE)/5_equivalence.log
	@touch $@

early-lane: $(LANE)/3_place.done
	signoff run signoff/fbc_lane.toml -j $(THREADS) --out $(BUILD)/early/fbc_lane --early $(LANE)/3_place.def

check-floorplan: $(LANE)/3_place.done
	python3 scripts/check_floorplan.py lane $(LANE)

# TOP SYNTHESIS
# The lanes are black boxes, timed by the slow view of the placed lane.
TOP_SYNTH_ENV = SYNTH_TOP=fbc_top SYNTH_OUT_DIR=$(TOP) SYNTH_SOURCES="$(TOP_RTL)" \
    SYNTH_SDC=constraints/fbc_top.func.sdc SYNTH_BLACKBOXES=fbc_lane \
    SYNTH_EXTRA_LIBS=$(LANE)/fbc_lane_SS.lib SYNTH_EXTRA_LEFS=$(LANE)/fbc_lane.lef NUM_CORES=$(THREADS)

$(TOP)/1_synth.hash: $(LANE)/4_abstract.done FORCE
	@$(call stamp,$@,tools/synth.tcl flow/common/cells.tcl constraints/fbc_top.func.sdc $(TOP_RTL) $(LANE)/fbc_lane_SS.lib $(LANE)/fbc_lane.lef,$(SYNTH_VERSION) $(TOP_RTL))

$(TOP)/1_synth.done: $(TOP)/1_synth.hash
	rm -rf $(TOP)/stages
	$(call logged,$(TOP)/1_synth.log,env $(TOP_SYNTH_ENV) $(SYNTHESIZE))
	@grep -h "^cells\|^area\|^worst" $(TOP)/synth_results.txt
	@touch $@

# TOP LAYOUT
TOP_ENV = RESULTS_DIR=$(TOP) EXTRA_LEFS=$(LANE)/fbc_lane.lef EXTRA_LIBS=$(LANE)/fbc_lane_CORNER.lib
TOP_SDC := constraints/fbc_top.func.sdc
TOP_VIEWS = $(LANE)/fbc_lane.lef $(LANE)/fbc_lane_SS.lib

$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.done FORCE
	@$(call stamp,$@,$(TOP)/1_synth.v $(TOP_VIEWS) flow/top/floorplan.tcl scripts/floorplan.py $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION))

$(TOP)/2_1_floorplan.done: $(TOP)/2_1_floorplan.hash
	$(call logged,$(TOP)/2_1_floorplan.log,env $(TOP_ENV) $(PNR) flow/top/floorplan.tcl)
	@touch $@

$(TOP)/2_2_scan.hash: $(TOP)/2_1_floorplan.done FORCE
	@$(call stamp,$@,$(TOP)/2_1_floorplan.def $(TOP_VIEWS) flow/top/scan.tcl $(SCAN_FILES) $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION))

$(TOP)/2_2_scan.done: $(TOP)/2_2_scan.hash
	$(call logged,$(TOP)/2_2_scan.log,env $(TOP_ENV) $(PNR) flow/top/scan.tcl)
	@touch $@

$(TOP)/2_3_pdn.hash: $(TOP)/2_2_scan.done FORCE
	@$(call stamp,$@,$(TOP)/2_2_scan.def $(TOP_VIEWS) flow/top/pdn.tcl $(COMMON_TCL),$(PNR_VERSION))

$(TOP)/2_3_pdn.done: $(TOP)/2_3_pdn.hash
	$(call logged,$(TOP)/2_3_pdn.log,env $(TOP_ENV) $(PNR) flow/top/pdn.tcl)
	@touch $@

$(TOP)/3_place.hash: $(TOP)/2_3_pdn.done FORCE
	@$(call stamp,$@,$(TOP)/2_3_pdn.def $(TOP_VIEWS) flow/top/place.tcl $(SCAN_FILES) $(COMMON_TCL) $(TOP_SDC),$(PNR_VERSION))

$(TOP)/3_place.done: $(TOP)/3_place.hash
	$(call logged,$(TOP)/3_place.log,env $(TOP_ENV) $(PNR) flow/top/place.tcl)
	@grep -h "^worst slack\|^tns\|^lane [0-9]\|crossing:" $(TOP)/3_place.log
	@touch $@

# TOP CONGESTION
# A global route of the placed top, for the ring sizes. Nothing is kept.
congestion-top: $(TOP)/3_place.done
	$(call logged,$(TOP)/3_congestion.log,env $(TOP_ENV) $(PNR) flow/top/congestion.tcl)
	@grep -h -A11 "Final congestion report" $(TOP)/3_congestion.log
	@grep -h "Tightest" $(TOP)/3_congestion.log

# TOP CHECKS
early-top: $(TOP)/1_synth.done
	signoff run signoff/fbc_top.toml -j $(THREADS) --out $(BUILD)/early/fbc_top --early $(TOP)/1_synth.v

early-top-placed: $(TOP)/3_place.done
	signoff run signoff/fbc_top.toml -j $(THREADS) --out $(BUILD)/early/fbc_top.placed --early $(TOP)/3_place.def

check-floorplan-top: $(TOP)/3_place.done
	python3 scripts/check_floorplan.py top $(TOP)

# PICTURES
# The viewer leaves out cells that are under a pixel, so each level is drawn
# finely and then scaled down to a small file.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl
SHRINK = convert -resize 60% -colors 64

$(LANE)/fbc_lane_place.png: $(LANE)/3_place.done
	$(call logged,$(LANE)/picture.log,env $(LANE_ENV) PICTURE_DEF=$(LANE)/3_place.def PICTURE_PNG=$(LANE)/picture_full.png \
	    PICTURE_RESOLUTION=0.12 $(PICTURE))
	$(SHRINK) $(LANE)/picture_full.png $@

$(TOP)/fbc_top_place.png: $(TOP)/3_place.done
	$(call logged,$(TOP)/picture.log,env $(TOP_ENV) PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$(TOP)/picture_full.png \
	    PICTURE_RESOLUTION=0.25 $(PICTURE))
	$(SHRINK) $(TOP)/picture_full.png $@
