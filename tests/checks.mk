include tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

CHECKS_DIR = $(BUILD_DIR)/checks

.PHONY: checks checks-test scan-shift scan-shift-test power-on power-on-test \
  check-slvt check-slvt-test check-outline check-outline-test check-pins check-pins-test power-table-test hold-table-test \
  path-excerpts-test

checks: scan-shift power-on check-slvt check-outline check-pins
checks-test: scan-shift-test power-on-test check-slvt-test check-outline-test check-pins-test power-table-test \
  hold-table-test path-excerpts-test

# cell models
# The kit has models of the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are copies of these under the other names.
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CELL_MODEL_DIR = $(CHECKS_DIR)/cells
RVT_MODELS = $(addprefix $(CELL_MODEL_DIR)/,$(KIT_MODELS))
GATE_MODELS = $(RVT_MODELS) $(subst _RVT_,_LVT_,$(RVT_MODELS)) $(subst _RVT_,_SLVT_,$(RVT_MODELS))

$(GATE_MODELS) &: $(addprefix $(KIT_MODEL_DIR)/,$(KIT_MODELS))
	@mkdir -p $(CELL_MODEL_DIR)
	@for model in $^; do \
	  name=$$(basename $$model); \
	  cp $$model $(CELL_MODEL_DIR)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODEL_DIR)/$$(echo $$name | sed s/_RVT_/_LVT_/); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CELL_MODEL_DIR)/$$(echo $$name | sed s/_RVT_/_SLVT_/); \
	done

# scan shift
SCAN_NETLIST ?= $(lastword $(RESULTS)/placed.v $(wildcard $(RESULTS)/final.v))
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_faults

# $(call scan_trace,NETLIST,FOLDER) leaves the chain lengths and order in FOLDER
scan_trace = mkdir -p $(2) && tclsh scripts/scan_shift.tcl $(1) $(2) > $(2)/trace.log 2>&1

# $(call scan_shift,NETLIST,FOLDER,LOG) shifts with the chain lengths in FOLDER
scan_shift = $(call four_state_sim,scan_shift_tb,$(GATE_MODELS) $(MACRO_MODELS) $(1) $(SCAN_BENCH),$$(cat $(2)/chains.args) +seed=1,$(3))

scan-shift: $(SCAN_NETLIST) $(GATE_MODELS) $(MACRO_MODELS) $(SCAN_BENCH) scripts/scan_shift.tcl
	@rm -rf $(SCAN_DIR)
	@$(call scan_trace,$<,$(SCAN_DIR)); trace=$$?; \
	  $(call scan_shift,$<,$(SCAN_DIR),$(SCAN_DIR)/shift.log); shift=$$?; \
	  cat $(SCAN_DIR)/trace.log; \
	  grep -q '^SCAN SHIFT' $(SCAN_DIR)/shift.log || tail -n 20 $(SCAN_DIR)/shift.log; \
	  grep -E '^(PASS|FAIL|SCAN SHIFT)' $(SCAN_DIR)/shift.log; \
	  [ $$trace -eq 0 ] && [ $$shift -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log \
	    && ! grep -q '^FAIL' $(SCAN_DIR)/trace.log $(SCAN_DIR)/shift.log

# Each faulty copy must fail both the trace and the shift. The shift runs with
# the chain lengths of the good netlist, so it is judged on its own.
scan-shift-test: $(SCAN_NETLIST) $(GATE_MODELS) $(MACRO_MODELS) $(SCAN_BENCH) scripts/scan_shift.tcl tests/cases/scan_faults.tcl
	@rm -rf $(SCAN_FAULT_DIR)
	@$(call scan_trace,$<,$(SCAN_FAULT_DIR)/good) || { cat $(SCAN_FAULT_DIR)/good/trace.log; exit 1; }
	tclsh tests/cases/scan_faults.tcl $< $(SCAN_FAULT_DIR)/good/chains.txt $(SCAN_FAULT_DIR)
	@caught=0; missed=0; \
	for fault in cut swap; do \
	  folder=$(SCAN_FAULT_DIR)/$$fault; \
	  $(call scan_trace,$$folder.v,$$folder); trace=$$?; \
	  $(call scan_shift,$$folder.v,$(SCAN_FAULT_DIR)/good,$$folder/shift.log); \
	  grep -h -E '^(FAIL|SCAN SHIFT)' $$folder/trace.log $$folder/shift.log | sed "s/^/$$fault: /"; \
	  if [ $$trace -ne 0 ] && grep -q '^SCAN SHIFT FAIL' $$folder/shift.log; then \
	    caught=$$((caught + 1)); \
	  else \
	    echo "$$fault: not rejected"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "scan faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# power-on reset
POWER_ON_BENCH := tests/power_on_tb.sv
POWER_ON_PATCH := tests/cases/power_on_no_reset.patch
POWER_ON_DIR = $(CHECKS_DIR)/power_on

# $(call power_on_verdict,LOG,LABEL,STATUS)
power_on_verdict = grep -q '^POWER ON' $(1) || tail -n 20 $(1); \
  grep -E '^(FAIL|POWER ON|core_rst_n|s_axil_aresetn)' $(1) | head -n 12 | sed 's/^/$(2): /'; \
  [ $(3) -eq 0 ] && grep -q '^POWER ON PASS' $(1) && ! grep -q '^FAIL' $(1)

power-on: $(RTL) $(MACRO_MODELS) $(NETLIST) $(GATE_MODELS) $(POWER_ON_BENCH)
	@mkdir -p $(POWER_ON_DIR)
	@$(call four_state_sim,power_on_tb,$(RVT_MODELS) $(MACRO_MODELS) $(RTL) $(POWER_ON_BENCH),,$(POWER_ON_DIR)/rtl.log); \
	  status=$$?; $(call power_on_verdict,$(POWER_ON_DIR)/rtl.log,rtl,$$status)
	@$(call four_state_sim,power_on_tb,$(GATE_MODELS) $(MACRO_MODELS) $(NETLIST) $(POWER_ON_BENCH),,$(POWER_ON_DIR)/netlist.log); \
	  status=$$?; $(call power_on_verdict,$(POWER_ON_DIR)/netlist.log,netlist,$$status)

# the RTL with one reset taken out must fail
power-on-test: $(RTL) $(MACRO_MODELS) $(GATE_MODELS) $(POWER_ON_BENCH) $(POWER_ON_PATCH)
	@rm -rf $(POWER_ON_DIR)/no_reset && mkdir -p $(POWER_ON_DIR)/no_reset
	cp -r rtl $(POWER_ON_DIR)/no_reset/
	patch -s -p1 -d $(POWER_ON_DIR)/no_reset < $(POWER_ON_PATCH)
	@$(call four_state_sim,power_on_tb,$(RVT_MODELS) $(addprefix $(POWER_ON_DIR)/no_reset/,$(MACRO_MODELS) $(RTL)) \
	  $(POWER_ON_BENCH),,$(POWER_ON_DIR)/no_reset.log); \
	  grep -q '^POWER ON' $(POWER_ON_DIR)/no_reset.log || tail -n 20 $(POWER_ON_DIR)/no_reset.log; \
	  grep -E '^(FAIL|POWER ON)' $(POWER_ON_DIR)/no_reset.log | head -n 5; \
	  grep -E '^POWER ON FAIL' $(POWER_ON_DIR)/no_reset.log | tail -n 1; \
	  grep -q '^POWER ON FAIL' $(POWER_ON_DIR)/no_reset.log

# SLVT share
SLVT_DEF ?= $(lastword $(RESULTS)/placed.def $(wildcard $(RESULTS)/final.def))

check-slvt: $(SLVT_DEF) scripts/check_slvt.tcl
	tclsh scripts/check_slvt.tcl $<

check-slvt-test: scripts/check_slvt.tcl tests/cases/slvt_bad/placed.def
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/check_slvt.tcl tests/cases/slvt_bad/placed.def > $(CHECKS_DIR)/slvt_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/slvt_bad.log; \
	  [ $$status -eq 1 ] && grep -q '^PASS .* read:' $(CHECKS_DIR)/slvt_bad.log \
	    && grep -q '^FAIL SLVT share' $(CHECKS_DIR)/slvt_bad.log

# outline shape, with utilization and aspect ratio left to check-floorplan
check-outline: $(RESULTS)/floorplan.def $(RESULTS)/placed.def scripts/check_outline.tcl
	tclsh scripts/check_outline.tcl $(RESULTS)/floorplan.def
	tclsh scripts/check_outline.tcl $(RESULTS)/placed.def

check-outline-test: scripts/check_outline.tcl tests/cases/outline_bad/floorplan.def
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/check_outline.tcl tests/cases/outline_bad/floorplan.def > $(CHECKS_DIR)/outline_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/outline_bad.log; \
	  [ $$status -eq 1 ] && grep -q '^FAIL outline .* not a rectangle' $(CHECKS_DIR)/outline_bad.log

# signal pins on the top's tracks in every orientation of the integration notes
PIN_DEF ?= $(lastword $(RESULTS)/placed.def $(wildcard $(RESULTS)/final.def))

check-pins: $(PIN_DEF) scripts/check_pin_tracks.py
	python3 scripts/check_pin_tracks.py $<

check-pins-test: scripts/check_pin_tracks.py tests/cases/pins_bad/floorplan.def
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_pin_tracks.py tests/cases/pins_bad/floorplan.def > $(CHECKS_DIR)/pins_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/pins_bad.log; \
	  [ $$status -eq 1 ] && grep -q '^PASS R0:' $(CHECKS_DIR)/pins_bad.log && grep -q '^PASS MY:' $(CHECKS_DIR)/pins_bad.log \
	    && grep -q '^FAIL MX: .* along y' $(CHECKS_DIR)/pins_bad.log && grep -q '^FAIL R180: .* along y' $(CHECKS_DIR)/pins_bad.log

# power table on a small sign-off folder and on damaged copies of it
power-table-test: scripts/power_table.py tests/cases/power_table_faults.py
	python3 tests/cases/power_table_faults.py $(CHECKS_DIR)/power_table

# hold table on small stage lists and on damaged copies of them
hold-table-test: scripts/hold_table.py tests/cases/hold_table_faults.py
	python3 tests/cases/hold_table_faults.py $(CHECKS_DIR)/hold_table

# path excerpts on a small sign-off folder and on damaged copies of it
path-excerpts-test: scripts/path_excerpts.py tests/cases/path_excerpts_faults.py
	python3 tests/cases/path_excerpts_faults.py $(CHECKS_DIR)/path_excerpts
