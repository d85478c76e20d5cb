DESIGN := meerane_bse
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth.v
SDC_FILE ?= constraints/$(DESIGN).func.sdc
SYNTH_AREA_REPORT ?= $(BUILD_DIR)/synth/area.txt
OPENROAD ?= openroad

RESULTS := $(BUILD_DIR)
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
export PLATFORM_DIR RESULTS REPORTS NETLIST SDC_FILE SYNTH_AREA_REPORT

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/scan.tcl

# one stage of the layout, with its log kept and its tail shown on failure
define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(if $(PNR),,$(error PNR names no layout tool; include tools/tools.mk))
	$(1) $(PNR) $(2) > $(LOGS)/$(3).log 2>&1 || (tail -n 30 $(LOGS)/$(3).log; exit 1)
endef

.PHONY: floorplan place picture check-floorplan check-floorplan-test

floorplan: $(RESULTS)/pdn.odb
place: $(RESULTS)/placed.def

$(RESULTS)/floorplan.odb $(RESULTS)/floorplan.def &: $(NETLIST) $(SYNTH_AREA_REPORT) $(SDC_FILE) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/floorplan.tcl,floorplan)

$(RESULTS)/pdn.odb: $(RESULTS)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,LOAD_DB=$<,flow/pdn.tcl,pdn)

$(RESULTS)/place.odb $(RESULTS)/placed.def &: $(RESULTS)/pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,LOAD_DB=$<,flow/place.tcl,place)

# picture of the placed design
picture: $(RESULTS)/placed.png

$(RESULTS)/placed.png: $(RESULTS)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$@ $(OPENROAD) -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || (tail -n 30 $(LOGS)/picture.log; exit 1)

# floorplan and scan targets
CHECK_FLOORPLAN = CHECK_STAGE=$(1) CHECK_DEF=$(2) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(3) 2>&1
BAD_FLOORPLAN := tests/cases/floorplan_bad/placed.def

check-floorplan: $(RESULTS)/floorplan.def $(RESULTS)/placed.def
	$(call CHECK_FLOORPLAN,floorplan,$(RESULTS)/floorplan.def,$(REPORTS)/check_floorplan.log) \
	  || (grep -E '^(FAIL|Error)' $(REPORTS)/check_floorplan.log; exit 1)
	$(call CHECK_FLOORPLAN,placed,$(RESULTS)/placed.def,$(REPORTS)/check_placed.log) \
	  || (grep -E '^(FAIL|Error)' $(REPORTS)/check_placed.log; exit 1)
	@tail -n 1 $(REPORTS)/check_floorplan.log $(REPORTS)/check_placed.log

# the check must reject a design that breaks its rules
check-floorplan-test: $(BAD_FLOORPLAN)
	@mkdir -p $(REPORTS)
	! $(call CHECK_FLOORPLAN,floorplan,$<,$(REPORTS)/check_bad_floorplan.log)
	! $(call CHECK_FLOORPLAN,placed,$<,$(REPORTS)/check_bad_placed.log)
	@grep -c '^FAIL' $(REPORTS)/check_bad_floorplan.log $(REPORTS)/check_bad_placed.log
