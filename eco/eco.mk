# Functional ECO of the derivative for dmrs-Uplink-r16
#
# The released derivative is rebuilt and checked against its final DEF, the
# patch is applied to a copy of the sources, and the copy is synthesized. The
# difference between the two synthesized netlists is applied to the released
# routed database, which keeps every cell that its layout added.
ECO_NAME := meerane_bse_p3_r16
ECO_BASE := meerane_bse_p3
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/dmrs_r16.patch
ECO_START_DIR := build/$(ECO_BASE)
# first digits of the SHA-256 of the released derivative's final DEF
ECO_START_DIGEST := e52cedfe898a7ecf
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv)) \
  $(wildcard constraints/$(ECO_BASE).*.sdc) tools/synth.tcl

.PHONY: eco-source eco-start eco-start-test eco-layout eco-signoff eco-front eco-sim eco-stream eco-stream-test eco-changes-proof eco-check-library eco-power-option eco-overflow eco-picture

# the patched copy
$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tools $(ECO_SOURCE)/constraints
	cp -r rtl tb $(ECO_SOURCE)/
	cp constraints/$(ECO_BASE).*.sdc $(ECO_SOURCE)/constraints/
	cp tools/synth.tcl $(ECO_SOURCE)/tools/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/applied

# the shared targets, run on the ECO's copy and folder
ECO_VARS = DESIGN=$(ECO_BASE) BUILD_DIR=$(ECO_BUILD) CONFIG=signoff/$(ECO_NAME).toml \
  DESIGN_JSON=designs/$(ECO_NAME).json ECO_START=$(ECO_START_DIR) SIGNOFF_OUT=build/signoff/$(ECO_NAME) \
  RUN_NAME=$(ECO_NAME) SYNTH_SCRIPT=$(ECO_SOURCE)/tools/synth.tcl \
  'RTL=$$(sort $$(wildcard $(ECO_SOURCE)/rtl/*.sv))' \
  'BENCH=$(ECO_SOURCE)/tb/bse_model_pkg.sv $(ECO_SOURCE)/tb/meerane_bse_tb.sv'

# the start: the released derivative, rebuilt, with its final DEF checked
eco-start:
	$(MAKE) --no-print-directory DESIGN=$(ECO_BASE) eco
	python3 scripts/check_digest.py $(ECO_START_DIR)/final.def $(ECO_START_DIGEST)

# a start with one cell moved must be refused
eco-start-test: $(ECO_START_DIR)/final.def
	@mkdir -p $(ECO_BUILD)/start_test
	python3 tests/cases/move_component.py $< $(ECO_BUILD)/start_test/final.def
	! python3 scripts/check_digest.py $(ECO_BUILD)/start_test/final.def $(ECO_START_DIGEST)

eco-layout: eco-start eco-source
	$(MAKE) --no-print-directory $(ECO_VARS) eco

eco-sim: eco-source
	$(MAKE) --no-print-directory $(ECO_VARS) sim

eco-signoff: eco-start eco-source
	$(MAKE) --no-print-directory $(ECO_VARS) signoff eco-changes-proof

# CI: the lock, the patched design and its bench
eco-front: eco-source
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) --only lock,design,bench --out build/signoff-front/$(ECO_NAME)

ifdef ECO_START
# the change list, and the released synthesized netlist with it applied
$(RESULTS)/changes.tsv $(RESULTS)/patched.v &: $(ECO_START)/synth.v $(NETLIST) $(ECO_START)/final.v scripts/eco_diff.py
	python3 scripts/eco_diff.py --old $(ECO_START)/synth.v --new $(NETLIST) --start $(ECO_START)/final.v \
	  $(addprefix --liberty ,$(STD_LIBS) $(MACRO_LIBS)) --out $(RESULTS)/changes.tsv --patched $(RESULTS)/patched.v \
	  > $(RESULTS)/changes.log 2>&1 || (tail -n 20 $(RESULTS)/changes.log; exit 1)
	@cat $(RESULTS)/changes.log

# the change list applied to the released synthesized netlist equals the patched RTL
eco-changes-proof: $(RESULTS)/patched.v $(NETLIST)
	$(call equiv_proof,$<,$(EQUIV_ROOT)/equiv_changes)

# the ECO stage on the released routed database
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef &: $(ECO_START)/final.odb \
  $(ECO_START)/final.spef $(RESULTS)/changes.tsv flow/eco_functional.tcl $(FLOW_COMMON)
	$(call run_stage,LOAD_DB=$(ECO_START)/final.odb SPEF_FILE=$(ECO_START)/final.spef ECO_CHANGES=$(RESULTS)/changes.tsv,flow/eco_functional.tcl,functional_eco)
	@grep '^functional eco:' $(LOGS)/functional_eco.log

# the start's earlier layouts, which the clock, floorplan and hold checks read
$(addprefix $(RESULTS)/,floorplan.def placed.def cts.def): $(RESULTS)/%: $(ECO_START)/%
	@mkdir -p $(RESULTS)
	cp $< $@

$(addprefix $(REPORTS)/,place.hold_cells cts.hold_cells global_route.hold_cells route.hold_cells): \
  $(REPORTS)/%: $(ECO_START)/reports/%
	@mkdir -p $(REPORTS)
	cp $< $@

hold-table: $(addprefix $(REPORTS)/,place.hold_cells cts.hold_cells global_route.hold_cells route.hold_cells)
endif

# With the option clear the ECO must give the derivative's outputs bit for
# bit: the patched bench prints a digest of both output streams, and the
# derivative's own runs are run on the frozen and on the patched RTL.
ECO_STREAM_DIR := $(ECO_BUILD)/sim/frozen_rtl
ECO_OLD_TESTS := $(shell python3 -c 'import json; print(*(run.split("=", 1)[1] for run in json.load(open("designs/$(ECO_BASE).json"))["bench"]["plusargs"]))')

eco-stream: eco-sim
	@mkdir -p $(ECO_STREAM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(ECO_STREAM_DIR) \
	  -DBSE_TOP=$(ECO_BASE) -DBSE_PORTS=3 -o bench $(RTL) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(ECO_SOURCE)/tb/bse_model_pkg.sv $(ECO_SOURCE)/tb/meerane_bse_tb.sv > $(ECO_STREAM_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(ECO_STREAM_DIR)/build.log; exit 1)
	@for test in $(ECO_OLD_TESTS); do $(ECO_STREAM_DIR)/bench +test=$$test $(PERIOD_ARG) > $(ECO_STREAM_DIR)/$$test.log 2>&1; done
	python3 scripts/compare_streams.py $(ECO_STREAM_DIR) $(ECO_BUILD)/sim/verilator $(ECO_OLD_TESTS)

# one altered digest must be reported
eco-stream-test: $(ECO_BUILD)/sim/verilator/workload.log scripts/compare_streams.py
	@rm -rf $(ECO_BUILD)/sim/altered && mkdir -p $(ECO_BUILD)/sim/altered
	sed 's/^STREAM beam 0x./STREAM beam 0x_/' $< > $(ECO_BUILD)/sim/altered/workload.log
	! python3 scripts/compare_streams.py $(ECO_BUILD)/sim/verilator $(ECO_BUILD)/sim/altered workload

# the two-port block's views and the ECO's in one library with the kit's
eco-check-library: scripts/check_library.py
	@mkdir -p $(LIBRARY_CHECKS)
	@$(call check_library,meerane_bse=build/meerane_bse/views $(ECO_BASE)=$(ECO_BUILD)/views,$(LIBRARY_CHECKS)/eco_library.log); \
	  status=$$?; cat $(LIBRARY_CHECKS)/eco_library.log; [ $$status -eq 0 ]

# power with the option set: the sign-off configuration, with the workload
# run again under +dmrs_r16, power and drop only. The workload is set in the
# locked limits, so the run reads a copy of them in the build folder.
ECO_OPTION_CONFIG := $(ECO_BUILD)/$(ECO_NAME)_option.toml
ECO_OPTION_LIMITS := $(ECO_BUILD)/$(ECO_BASE)_option.limits.toml

eco-power-option: signoff/$(ECO_NAME).toml signoff/$(ECO_BASE).limits.toml
	sed 's/^workload = "test=workload"$$/workload = "test=workload +dmrs_r16"/' signoff/$(ECO_BASE).limits.toml \
	  > $(ECO_OPTION_LIMITS)
	grep -q '^workload = "test=workload +dmrs_r16"$$' $(ECO_OPTION_LIMITS)
	sed -e 's|"signoff/$(ECO_BASE).limits.toml"|"$(ECO_OPTION_LIMITS)"|' -e '/^workload = /d' $< > $(ECO_OPTION_CONFIG)
	grep -q '$(ECO_OPTION_LIMITS)' $(ECO_OPTION_CONFIG)
	signoff run $(ECO_OPTION_CONFIG) -j $(THREADS) --only power,ir --out build/signoff/$(ECO_NAME)_option

# global-route overflow of the start's and the ECO's final layouts, each
# routed again from scratch in a session that saves nothing
# $(call overflow,FOLDER)
overflow = $(PNR) scripts/global_route_overflow.tcl > $(1)/logs/overflow.log 2>&1 \
  || (tail -n 20 $(1)/logs/overflow.log; exit 1); grep -E 'GRT-9038|Tightest' $(1)/logs/overflow.log \
  || { echo "no overflow line in $(1)/logs/overflow.log"; exit 1; }

eco-overflow:
	@for folder in $(ECO_START_DIR) $(ECO_BUILD); do \
	  echo "$$folder:"; \
	  LOAD_DB=$$folder/final.odb SPEF_FILE=$$folder/final.spef DESIGN=$(ECO_BASE) \
	    SDC_FILE=constraints/$(ECO_BASE).flow.sdc CONGESTION_REPORT=$$folder/reports/overflow.congestion.rpt \
	    $(call overflow,$$folder); \
	done

# the cells that the ECO added among the SRAMs; doc/layout_p3_r16.png is a
# copy reduced to 640 pixels
eco-picture: $(ECO_BUILD)/final.def $(ECO_START_DIR)/final.v scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$(ECO_BASE) DEF_FILE=$< START_NETLIST=$(ECO_START_DIR)/final.v \
	  IMAGE=$(ECO_BUILD)/eco.png $(OPENROAD) -exit scripts/eco_picture.tcl > $(ECO_BUILD)/logs/picture_eco.log 2>&1 \
	  || (tail -n 30 $(ECO_BUILD)/logs/picture_eco.log; exit 1)
	@grep '^eco picture' $(ECO_BUILD)/logs/picture_eco.log
