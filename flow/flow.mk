DESIGN := meerane_bse
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth.v
SYNTH_AREA_REPORT ?= $(BUILD_DIR)/synth/area.txt
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CONFIG ?= signoff/$(DESIGN).toml

# Layout times one set of constraints, the functional ones with scan_en left
# free, so that the shift paths get hold repair in the same session. Sign-off
# times each mode from its own file.
SDC_FILE := constraints/$(DESIGN).flow.sdc
LAYOUT_SDC := $(SDC_FILE) constraints/$(DESIGN).func.sdc

RESULTS := $(BUILD_DIR)
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
VIEWS := $(BUILD_DIR)/views
export PLATFORM_DIR RESULTS REPORTS NETLIST SDC_FILE SYNTH_AREA_REPORT

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/scan.tcl $(LAYOUT_SDC)

# one stage of the layout, with its log kept and its tail shown on failure
define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(if $(PNR),,$(error PNR names no layout tool; include tools/tools.mk))
	$(1) $(PNR) $(2) > $(LOGS)/$(3).log 2>&1 || (tail -n 30 $(LOGS)/$(3).log; exit 1)
endef

.PHONY: floorplan place cts route eco gds views picture bumps check-floorplan check-floorplan-test \
  check-clocks check-clocks-test signoff

floorplan: $(RESULTS)/pdn.odb
place: $(RESULTS)/placed.def
cts: $(RESULTS)/cts.def
route: $(RESULTS)/route.odb
eco: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds

$(RESULTS)/floorplan.odb $(RESULTS)/floorplan.def &: $(NETLIST) $(SYNTH_AREA_REPORT) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/floorplan.tcl,floorplan)

$(RESULTS)/pdn.odb: $(RESULTS)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,LOAD_DB=$<,flow/pdn.tcl,pdn)

$(RESULTS)/place.odb $(RESULTS)/placed.def &: $(RESULTS)/pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,LOAD_DB=$<,flow/place.tcl,place)

$(RESULTS)/cts.odb $(RESULTS)/cts.def &: $(RESULTS)/place.odb flow/cts.tcl scripts/clock_report.tcl $(FLOW_COMMON) \
  $(wildcard $(FLOW_HOOKS)/cts.tcl)
	$(call run_stage,LOAD_DB=$<,flow/cts.tcl,cts)

$(RESULTS)/route.odb $(RESULTS)/route.spef &: $(RESULTS)/cts.odb flow/route.tcl $(FLOW_COMMON) \
  $(wildcard $(FLOW_HOOKS)/route.tcl)
	$(call run_stage,LOAD_DB=$<,flow/route.tcl,route)

# last repairs on the routed database, fill and the final layout
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef &: $(RESULTS)/route.odb \
  $(RESULTS)/route.spef flow/eco.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(wildcard $(FLOW_HOOKS)/route.tcl)
	$(call run_stage,LOAD_DB=$<,flow/eco.tcl,eco)

# GDS, with the cell layouts as instances and the SRAMs as black boxes
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top $(DESIGN) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box 'fakeram.*' --out $@ \
	  > $(LOGS)/gds.log 2>&1 || (tail -n 30 $(LOGS)/gds.log; exit 1)

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
# The Liberty models are written from the functional constraints without the
# driving cells, which would count the port driver into every arc.
views: $(RESULTS)/final.gds $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	cp $(RESULTS)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/final.spef $(VIEWS)/$(DESIGN).spef
	@ls $(VIEWS)

$(VIEWS)/$(DESIGN).views.sdc: constraints/$(DESIGN).func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

VIEW_SESSION = LOAD_DB=$(RESULTS)/final.odb CORNERS=$(1) SPEF_FILE=$(RESULTS)/final.spef \
  SDC_FILE=$(VIEWS)/$(DESIGN).views.sdc VIEWS=$(VIEWS)

$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc &: $(RESULTS)/final.odb \
  $(VIEWS)/$(DESIGN).views.sdc flow/views.tcl
	$(call run_stage,$(call VIEW_SESSION,ss),flow/views.tcl,views_ss)

$(VIEWS)/$(DESIGN)_ff.lib: $(RESULTS)/final.odb $(VIEWS)/$(DESIGN).views.sdc flow/views.tcl
	$(call run_stage,$(call VIEW_SESSION,ff),flow/views.tcl,views_ff)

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

# insertion delay and skew
# The limits are judged on the routed design with its extracted parasitics,
# one corner in each session. After the tree the figures rest on placement
# estimates and are only shown. The same estimate on the routed tree must
# agree with extraction, since the tree is built against it.
CHECK_CLOCKS = CLOCK_DEF=$(1) CORNERS=$(2) $(3) $(OPENROAD) -exit scripts/clock_report.tcl > $(4) 2>&1
CLOCK_REPORT_LINES = grep -E '^(core_clk|lite_clk)' $(1) || { tail -n 20 $(1); echo "no clock figures in $(1)"; exit 1; }
CLOCK_CORRELATION_PS := 10
BAD_CLOCKS := tests/cases/clock_bad

check-clocks: $(RESULTS)/cts.def $(RESULTS)/final.def $(RESULTS)/final.spef scripts/clock_correlation.tcl
	@mkdir -p $(REPORTS)
	@$(foreach corner,ss ff,$(call CHECK_CLOCKS,$(RESULTS)/cts.def,$(corner),,$(REPORTS)/check_clocks_cts_$(corner).log); \
	  echo "after the tree, estimated, $(corner):"; $(call CLOCK_REPORT_LINES,$(REPORTS)/check_clocks_cts_$(corner).log);) true
	@$(call CHECK_CLOCKS,$(RESULTS)/final.def,ss,,$(REPORTS)/check_clocks_estimate_ss.log); \
	  $(call CLOCK_REPORT_LINES,$(REPORTS)/check_clocks_estimate_ss.log) > /dev/null
	$(foreach corner,ss ff,$(call CHECK_CLOCKS,$(RESULTS)/final.def,$(corner),SPEF_FILE=$(RESULTS)/final.spef,$(REPORTS)/check_clocks_final_$(corner).log) \
	  || { grep -E '^(core_clk|lite_clk|FAIL|Error)' $(REPORTS)/check_clocks_final_$(corner).log; exit 1; };) true
	@grep -E '^(core_clk|lite_clk|u_|PASSED)' $(REPORTS)/check_clocks_final_*.log
	tclsh scripts/clock_correlation.tcl $(REPORTS)/check_clocks_estimate_ss.log $(REPORTS)/check_clocks_final_ss.log \
	  $(CLOCK_CORRELATION_PS)

check-clocks-test: $(BAD_CLOCKS)/placed.def $(BAD_CLOCKS)/clocks.sdc $(BAD_CLOCKS)/estimate.log $(BAD_CLOCKS)/extracted.log
	@mkdir -p $(REPORTS)
	! CLOCK_DEF=$< CORNERS=ss SDC_FILE=$(BAD_CLOCKS)/clocks.sdc $(OPENROAD) -exit scripts/clock_report.tcl \
	  > $(REPORTS)/check_bad_clocks.log 2>&1
	@grep -E '^(core_clk|lite_clk)' $(REPORTS)/check_bad_clocks.log
	! tclsh scripts/clock_correlation.tcl $(BAD_CLOCKS)/estimate.log $(BAD_CLOCKS)/extracted.log $(CLOCK_CORRELATION_PS)

# feed points under the SoC's power bumps, written from the final layout for
# the sign-off configuration, which commits a copy
BUMP_PAD_UM := 16

bumps: $(RESULTS)/bumps.toml

$(RESULTS)/bumps.toml: $(RESULTS)/final.def signoff/bump_map.csv scripts/bump_feeds.py
	$(PYTHON_EXE) scripts/bump_feeds.py --def $< --bumps signoff/bump_map.csv --pad $(BUMP_PAD_UM) > $@.tmp
	mv $@.tmp $@

# sign-off of the routed design, with the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(RESULTS)/final.gds $(RESULTS)/final.def $(RESULTS)/bumps.toml $(NETLIST) views
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) check-clocks checks check-accumulators check-floorplan
