# Checks of the speed grade's layout: the clock arrival at the port registers
# after the tree and on the routed design, the SLVT share by unit, the
# drivers of scan_out, and the spare cells and revision pairs

.PHONY: grade-port-registers grade-port-registers-test grade-slvt-units grade-slvt-units-test grade-utilization \
  grade-utilization-test grade-scan-out grade-scan-out-test grade-spares grade-spares-test

PORT_CHECK_DIR := $(GRADE_BUILD)/checks/port_registers
port_env = DESIGN=$(GRADE) SDC_FILE=constraints/$(GRADE).flow.sdc FLOW_DIR=$(GRADE_FLOW)

# $(call port_check,DATABASE,MORE ENVIRONMENT,LOG) passes on the script's own verdict alone
port_check = { echo "$(1):"; LOAD_DB=$(1) $(2) $(port_env) $(PNR) scripts/port_registers.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(port registers|ss|ff|PASS|FAIL)' $(3); \
  [ $$status -eq 0 ] && tail -n 1 $(3) | grep -qx 'PORT REGISTERS PASS'; }

grade-port-registers: $(GRADE_BUILD)/cts.odb $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.spef \
  scripts/port_registers.tcl scripts/clock_report.tcl
	@mkdir -p $(PORT_CHECK_DIR)
	@failed=0; \
	$(call port_check,$(GRADE_BUILD)/cts.odb,,$(PORT_CHECK_DIR)/cts.log) || failed=1; \
	$(call port_check,$(GRADE_BUILD)/final.odb,SPEF_FILE=$(GRADE_BUILD)/final.spef,$(PORT_CHECK_DIR)/final.log) || failed=1; \
	[ $$failed -eq 0 ] && echo "grade-port-registers: PASS" || { echo "grade-port-registers: FAIL"; exit 1; }

# A bar of 20 ps is under the antenna input registers' lead, so the check
# must fail at both corners and name the earliest register. A missing SPEF
# must fail before anything is measured.
grade-port-registers-test: $(GRADE_BUILD)/cts.odb scripts/port_registers.tcl scripts/clock_report.tcl
	@mkdir -p $(PORT_CHECK_DIR)
	@PORT_BAR_PS=20 LOAD_DB=$(GRADE_BUILD)/cts.odb $(port_env) $(PNR) scripts/port_registers.tcl \
	  > $(PORT_CHECK_DIR)/test_bar.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PORT)' $(PORT_CHECK_DIR)/test_bar.log; \
	[ $$status -ne 0 ] && tail -n 1 $(PORT_CHECK_DIR)/test_bar.log | grep -qx 'PORT REGISTERS FAIL' \
	  && grep -qE '^FAIL ss: u_bse\.\S+ at -[0-9.]+ ps from the mean, over 20\.00 ps' $(PORT_CHECK_DIR)/test_bar.log \
	  && grep -qE '^FAIL ff: u_bse\.\S+ at -[0-9.]+ ps from the mean, over 20\.00 ps' $(PORT_CHECK_DIR)/test_bar.log \
	  || { echo "grade-port-registers-test: FAIL (a bar of 20 ps was not failed with the register named)"; exit 1; }
	@rm -f $(PORT_CHECK_DIR)/missing.spef
	@LOAD_DB=$(GRADE_BUILD)/cts.odb SPEF_FILE=$(PORT_CHECK_DIR)/missing.spef $(port_env) $(PNR) scripts/port_registers.tcl \
	  > $(PORT_CHECK_DIR)/test_missing.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PORT)' $(PORT_CHECK_DIR)/test_missing.log; \
	[ $$status -ne 0 ] && grep -q "^FAIL can't read SPEF_FILE" $(PORT_CHECK_DIR)/test_missing.log \
	  || { echo "grade-port-registers-test: FAIL (a missing SPEF was not failed)"; exit 1; }
	@echo "grade-port-registers-test: PASS"

SLVT_CHECK_DIR := $(GRADE_BUILD)/checks/slvt_units

grade-slvt-units: $(GRADE_BUILD)/final.v scripts/slvt_by_unit.py scripts/power_table.py
	@mkdir -p $(SLVT_CHECK_DIR)
	@python3 scripts/slvt_by_unit.py $(GRADE_BUILD)/final.v --scope u_bse. > $(SLVT_CHECK_DIR)/slvt_units.log 2>&1; \
	status=$$?; cat $(SLVT_CHECK_DIR)/slvt_units.log; exit $$status

# Every RVT cell of the netlist renamed to its SLVT twin puts the share far
# over 28%, and a netlist that isn't there can't be counted.
grade-slvt-units-test: $(GRADE_BUILD)/final.v scripts/slvt_by_unit.py scripts/power_table.py
	@mkdir -p $(SLVT_CHECK_DIR)
	@sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(GRADE_BUILD)/final.v > $(SLVT_CHECK_DIR)/renamed.v
	@python3 scripts/slvt_by_unit.py $(SLVT_CHECK_DIR)/renamed.v --scope u_bse. > $(SLVT_CHECK_DIR)/test_renamed.log 2>&1; \
	status=$$?; tail -n 1 $(SLVT_CHECK_DIR)/test_renamed.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL SLVT share' $(SLVT_CHECK_DIR)/test_renamed.log \
	  || { echo "grade-slvt-units-test: FAIL (a netlist mostly of SLVT passed)"; exit 1; }
	@rm -f $(SLVT_CHECK_DIR)/missing.v
	@python3 scripts/slvt_by_unit.py $(SLVT_CHECK_DIR)/missing.v --scope u_bse. > $(SLVT_CHECK_DIR)/test_missing.log 2>&1; \
	status=$$?; cat $(SLVT_CHECK_DIR)/test_missing.log; \
	[ $$status -ne 0 ] && grep -q "^SLVT BY UNIT FAIL: can't read" $(SLVT_CHECK_DIR)/test_missing.log \
	  || { echo "grade-slvt-units-test: FAIL (a missing netlist was not failed)"; exit 1; }
	@rm -f $(SLVT_CHECK_DIR)/renamed.v
	@echo "grade-slvt-units-test: PASS"

# starting utilization of the synthesis in the drop-in outline
UTILIZATION_BAR := 52.00
UTILIZATION_DIR := $(GRADE_BUILD)/checks/utilization

grade-utilization: $(GRADE_BUILD)/floorplan.odb scripts/check_utilization.py
	python3 scripts/check_utilization.py $(GRADE_BUILD)/logs/floorplan.log $(UTILIZATION_BAR)

# the same log with the instances 0.5 um2 over the bar must fail
grade-utilization-test: $(GRADE_BUILD)/floorplan.odb scripts/check_utilization.py
	@mkdir -p $(UTILIZATION_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  core = float(re.search(r"IFP-0102\] [^:]*:\s+([0-9.]+)", text).group(1)); \
	  over = core * float(sys.argv[3]) / 100 + 0.5; \
	  text = re.sub(r"(IFP-0103\] [^:]*:\s+)([0-9.]+)", lambda m: m.group(1) + "%.3f" % over, text); \
	  open(sys.argv[2], "w").write(text)' $(GRADE_BUILD)/logs/floorplan.log $(UTILIZATION_DIR)/over.log $(UTILIZATION_BAR)
	! python3 scripts/check_utilization.py $(UTILIZATION_DIR)/over.log $(UTILIZATION_BAR)
	! python3 scripts/check_utilization.py $(UTILIZATION_DIR)/missing.log $(UTILIZATION_BAR)

# scan_out driven only through repeaters from the last flop of its chain
# The netlist is read as it stands and has no rule here, so that the check
# never starts a layout run; another one can be named, for example a released
# configuration's final netlist. A missing netlist fails the check.

SCAN_OUT_NETLIST ?= $(GRADE_BUILD)/final.v
SCAN_OUT_DIR := $(GRADE_BUILD)/checks/scan_out
SCAN_OUT_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SCAN_OUT_CHECK = python3 scripts/check_scan_out.py $(addprefix --lef ,$(SCAN_OUT_LEFS))

grade-scan-out: scripts/check_scan_out.py
	@$(SCAN_OUT_CHECK) $(SCAN_OUT_NETLIST)

# Each damaged copy must fail with its finding, and a copy with 70 more spare
# flops stitched into the chains must pass with them counted.
grade-scan-out-test: scripts/check_scan_out.py tests/cases/scan_out_faults.py
	@rm -rf $(SCAN_OUT_DIR) && mkdir -p $(SCAN_OUT_DIR)
	python3 tests/cases/scan_out_faults.py $(SCAN_OUT_NETLIST) $(SCAN_OUT_DIR) $(addprefix --lef ,$(SCAN_OUT_LEFS))
	@caught=0; missed=0; \
	$(call rejected,functional net,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/functional.v > $(SCAN_OUT_DIR)/functional.log 2>&1,$(SCAN_OUT_DIR)/functional.log,^chain 6: .*FAIL .*(scan_out\[6\] is driven from .* not from the chain.s last flop|the chain forks after)); \
	$(call rejected,chain cut,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/cut.v > $(SCAN_OUT_DIR)/cut.log 2>&1,$(SCAN_OUT_DIR)/cut.log,^chain 3: .*FAIL the chain stops after [0-9]+ flops); \
	$(call rejected,gate on the path,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/gate.v > $(SCAN_OUT_DIR)/gate.log 2>&1,$(SCAN_OUT_DIR)/gate.log,^chain 0: .*FAIL .*scan_out\[0\] is driven through \S+ \(AND2x2_\S+\). not a repeater); \
	$(call rejected,undriven port,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/undriven.v > $(SCAN_OUT_DIR)/undriven.log 2>&1,$(SCAN_OUT_DIR)/undriven.log,^chain 2: .*FAIL .*net scan_out\[2\] is driven by nothing); \
	$(call rejected,unparsed statement,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/unparsed.v > $(SCAN_OUT_DIR)/unparsed.log 2>&1,$(SCAN_OUT_DIR)/unparsed.log,^FAIL statements not understood: 1\b); \
	$(call rejected,missing netlist,$(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/missing.v > $(SCAN_OUT_DIR)/missing.log 2>&1,$(SCAN_OUT_DIR)/missing.log,^FAIL can.t read); \
	$(SCAN_OUT_CHECK) $(SCAN_OUT_NETLIST) > $(SCAN_OUT_DIR)/base.log 2>&1; \
	spares=$$(( $$(sed -n 's/.*, \([0-9]*\) of them spares$$/\1/p' $(SCAN_OUT_DIR)/base.log) + 70 )); \
	if $(SCAN_OUT_CHECK) $(SCAN_OUT_DIR)/spares.v > $(SCAN_OUT_DIR)/spares.log 2>&1 \
	  && grep -q ", $$spares of them spares$$" $(SCAN_OUT_DIR)/spares.log; then \
	  echo "spares: passed, $$(grep -E 'scan flops on the chains' $(SCAN_OUT_DIR)/spares.log)"; \
	else echo "spares: not passed"; grep -E 'FAIL' $(SCAN_OUT_DIR)/spares.log | head -n 5; missed=$$((missed + 1)); fi; \
	echo "scan_out faults: $$caught passed, $$missed failed"; [ $$missed -eq 0 ]

# spare cells against the insertion record, at placement and on the final layout
SPARE_DIR := $(GRADE_BUILD)/checks/spares
SPARE_RECORD := $(GRADE_BUILD)/reports/spares.tsv
SPARE_REACH_UM := 22
# the tile grid of the spare stage's settings, as COLUMNSxROWS
SPARE_GRID := $(shell awk '$$1 == "set" && $$2 == "spare_columns" {columns = $$3} \
  $$1 == "set" && $$2 == "spare_rows" {rows = $$3} END {print columns "x" rows}' grade/settings.tcl)
SPARE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SPARE_FAULTS := moved removed resized untied clock_gate off_tree tie_high_far extra record_kind unknown_master unparsed

# $(call spare_report,DEF,RECORD)
spare_report = python3 scripts/spare_report.py $(1) $(2) $(addprefix --lef ,$(SPARE_LEFS)) --clock-port core_clk \
  --clock-source 'lite_clk=*u_clkdiv*u_bypass' --revision-low '*metal_rev*u_tie_low' \
  --revision-high '*metal_rev*u_tie_high' --revision-bits 4 --pair-sites 4 --grid $(SPARE_GRID)

# CI has the placed layout alone, and names SPARE_STAGES=placed
SPARE_STAGES ?= placed final

grade-spares: $(SPARE_STAGES:%=$(GRADE_BUILD)/%.def) scripts/spare_report.py
	@mkdir -p $(SPARE_DIR)
	@failed=0; for stage in $(SPARE_STAGES); do \
	  echo "$$stage:"; \
	  $(call spare_report,$(GRADE_BUILD)/$$stage.def,$(SPARE_RECORD)) --reach-um $(SPARE_REACH_UM) \
	    > $(SPARE_DIR)/$$stage.log 2>&1 || failed=1; \
	  cat $(SPARE_DIR)/$$stage.log; \
	done; [ $$failed -eq 0 ] && echo "grade-spares: PASS" || { echo "grade-spares: FAIL"; exit 1; }

# Each fault of tests/cases/spare_faults.py, made in a copy of the final
# layout and its record, must fail with the finding that names it, and that
# finding must be absent from the undamaged layout's report. A bar of 1 um
# must fail the reach, and a missing record must fail before anything is
# counted. The damaged DEFs are removed as they are read.
# CI damages the placed layout (SPARE_TEST_STAGE=placed)
SPARE_TEST_STAGE ?= final
SPARE_TEST_DEF = $(GRADE_BUILD)/$(SPARE_TEST_STAGE).def

grade-spares-test: $(SPARE_TEST_DEF) scripts/spare_report.py tests/cases/spare_faults.py
	@mkdir -p $(SPARE_DIR)/faults
	@$(call spare_report,$(SPARE_TEST_DEF),$(SPARE_RECORD)) > $(SPARE_DIR)/faults/base.log 2>&1; \
	failed=0; for fault in $(SPARE_FAULTS); do \
	  copy=$(SPARE_DIR)/faults/$$fault; \
	  python3 tests/cases/spare_faults.py $$fault $(SPARE_TEST_DEF) $(SPARE_RECORD) $$copy > $$copy.make.log 2>&1 \
	    || { echo "$$fault: FAIL (no damaged copy)"; cat $$copy.make.log; failed=1; continue; }; \
	  $(call spare_report,$$copy.def,$$copy.tsv) > $$copy.log 2>&1; status=$$?; rm -f $$copy.def; \
	  if [ $$status -ne 0 ] && grep -E -f $$copy.expect $$copy.log \
	    && ! grep -q -E -f $$copy.expect $(SPARE_DIR)/faults/base.log; then :; \
	  else echo "$$fault: FAIL (not failed with its finding: $$(cat $$copy.expect))"; failed=1; fi; \
	done; \
	$(call spare_report,$(SPARE_TEST_DEF),$(SPARE_RECORD)) --reach-um 1 > $(SPARE_DIR)/faults/reach.log 2>&1; \
	if [ $$? -ne 0 ] && grep -E '^FAIL reach of inverter' $(SPARE_DIR)/faults/reach.log; then :; \
	else echo "reach: FAIL (a bar of 1 um was not failed)"; failed=1; fi; \
	rm -f $(SPARE_DIR)/faults/missing.tsv; \
	$(call spare_report,$(SPARE_TEST_DEF),$(SPARE_DIR)/faults/missing.tsv) > $(SPARE_DIR)/faults/missing.log 2>&1; \
	if [ $$? -eq 2 ] && grep "^FAIL can't read record" $(SPARE_DIR)/faults/missing.log; then :; \
	else echo "missing record: FAIL (not failed)"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "grade-spares-test: PASS" || { echo "grade-spares-test: FAIL"; exit 1; }

# the spare groups and revision pairs among the SRAMs of the final layout;
# doc/spares_1g2.png is a copy reduced to 640 pixels
.PHONY: grade-spares-picture
grade-spares-picture: $(GRADE_BUILD)/final.def $(GRADE_FLOW)/flow.mk grade/picture_spares.tcl
	@mkdir -p $(GRADE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(GRADE_FLOW) DEF_FILE=$< IMAGE=$(GRADE_BUILD)/spares.png \
	  $(OPENROAD) -exit grade/picture_spares.tcl > $(GRADE_BUILD)/logs/picture_spares.log 2>&1 \
	  || (tail -n 30 $(GRADE_BUILD)/logs/picture_spares.log; exit 1)
	@grep '^spare picture' $(GRADE_BUILD)/logs/picture_spares.log
