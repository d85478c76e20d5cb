# Metal revision 1 of the speed grade: write-one-to-clear status flags
#
# The released speed grade is rebuilt and checked against its final
# DEF. The register unit's patch and the bench's patch are applied to copies,
# and the patched RTL is synthesized with the speed grade's own synthesis
# copy. The committed change list is applied to the rebuilt routed database
# with spare cells alone, and only its nets are routed.
M1_NAME := meerane_bse_1g2_m1
M1_BASE := meerane_bse_1g2
M1_BUILD := build/$(M1_NAME)
M1_PATCHED := $(M1_BUILD)/patched
M1_JSON := designs/$(M1_NAME).json
M1_RTL_PATCH := eco/metal_rev1.patch
M1_BENCH_PATCH := eco/metal_rev1_bench.patch
M1_PATCHED_RTL := grade/rtl/bse_regs.sv grade/rtl/bse_metal_rev.sv
M1_PATCHED_BENCH := tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
M1_START_DIR := build/$(M1_BASE)
# first digits of the SHA-256 of the speed grade's final DEF, built from the
# repaired RTL at seven threads
M1_START_DIGEST := 94e0b9ac2c96ca52
M1_CHANGES := eco/metal_rev1_changes.tsv

.PHONY: m1-source m1-start m1-start-test m1-sim m1-synth m1-front m1-change-list m1-changes-proof m1-changes-proof-test

# the patched copies
$(M1_PATCHED)/applied: $(M1_RTL_PATCH) $(M1_BENCH_PATCH) $(M1_PATCHED_RTL) $(M1_PATCHED_BENCH)
	rm -rf $(M1_PATCHED) && mkdir -p $(M1_PATCHED)/grade/rtl $(M1_PATCHED)/tb
	cp $(M1_PATCHED_RTL) $(M1_PATCHED)/grade/rtl/
	cp $(M1_PATCHED_BENCH) $(M1_PATCHED)/tb/
	patch -s -p1 -d $(M1_PATCHED) < $(M1_RTL_PATCH)
	patch -s -p1 -d $(M1_PATCHED) < $(M1_BENCH_PATCH)
	touch $@

$(addprefix $(M1_PATCHED)/,$(M1_PATCHED_RTL) $(M1_PATCHED_BENCH)): $(M1_PATCHED)/applied

m1-source: $(M1_PATCHED)/applied

# the speed grade's targets, run on the patched copies in the revision's folder
M1_VARS = DESIGN=$(M1_BASE) BUILD_DIR=$(M1_BUILD) GRADE_JSON=$(M1_JSON) CONFIG=signoff/$(M1_NAME).toml \
  SIGNOFF_OUT=build/signoff/$(M1_NAME) RUN_NAME=$(M1_NAME) \
  'BENCH=$(addprefix $(M1_PATCHED)/,$(M1_PATCHED_BENCH))'

m1-sim: m1-source
	$(MAKE) --no-print-directory $(M1_VARS) sim

m1-synth: m1-source
	$(MAKE) --no-print-directory $(M1_VARS) synth

# CI: the lock, the patched design and its bench
m1-front: m1-source
	signoff run signoff/$(M1_NAME).toml -j $(THREADS) --only lock,design,bench --out build/signoff-front/$(M1_NAME)

# the start: the released speed grade, rebuilt, with its final DEF checked
m1-start:
	$(MAKE) --no-print-directory DESIGN=$(M1_BASE) eco
	python3 scripts/check_digest.py $(M1_START_DIR)/final.def $(M1_START_DIGEST)

# a start with one cell moved must be refused
m1-start-test: $(M1_START_DIR)/final.def
	@mkdir -p $(M1_BUILD)/start_test
	python3 tests/cases/move_component.py $< $(M1_BUILD)/start_test/final.def
	! python3 scripts/check_digest.py $(M1_BUILD)/start_test/final.def $(M1_START_DIGEST)

# the change list, written from the gate list onto the start's free spares;
# the committed list must equal a fresh one
M1_GATES := eco/metal_rev1_gates.txt
M1_CHECKS := $(M1_BUILD)/checks

m1-change-list: $(M1_GATES) $(M1_START_DIR)/final.def $(M1_START_DIR)/reports/spares.tsv scripts/change_list.py
	@mkdir -p $(M1_CHECKS)
	python3 scripts/change_list.py --gates $(M1_GATES) --def $(M1_START_DIR)/final.def \
	  --record $(M1_START_DIR)/reports/spares.tsv --out $(M1_CHECKS)/changes.tsv
	diff $(M1_CHANGES) $(M1_CHECKS)/changes.tsv && echo "change list: the committed list is current"

# The start's final netlist with the change list applied equals the patched
# RTL. The checker pairs registers by name or by behaviour, and found no
# partner for the spare flip-flops that hold the mask, so the proof's copy
# gives them the names of the mask registers that they implement.
M1_REGISTERS := $(foreach bit,0 1 2 3,--register 'mask$(bit)=u_bse.u_regs.clear_mask[$(bit)]$$_DFFE_PP_')

$(M1_BUILD)/proof/patched.v: $(M1_CHANGES) $(M1_START_DIR)/final.v scripts/apply_change_list.py
	@mkdir -p $(@D)
	python3 scripts/apply_change_list.py $(M1_CHANGES) $(M1_START_DIR)/final.v $@ $(M1_REGISTERS)

# the proof itself runs in the revision's folder (tools/metal_rev1.mk)
m1-changes-proof: m1-source $(M1_BUILD)/proof/patched.v
	$(MAKE) --no-print-directory $(M1_VARS) m1-changes-proof-run

# The revision's folder runs the speed grade's flow copy with its stage rules
# left out, since its final layout comes from the start's by the stage below.
M1_FLOW_MAKE := $(M1_BUILD)/source/flow/flow_m1.mk
M1_LAYOUT_VARS = $(M1_VARS) FLOW_MAKE=$(M1_FLOW_MAKE) M1_START=$(M1_START_DIR) \
  EQUIV_FINAL_NETLIST=$(M1_BUILD)/final_named.v

$(M1_FLOW_MAKE): $(M1_BUILD)/source/flow/flow.mk
	sed 's|^ifndef ECO_START$$|ifndef M1_START|' $< > $@.new
	@test $$(grep -c '^ifndef M1_START$$' $@.new) -eq 1 || { echo "revision flow copy: stage rules not held back"; exit 1; }
	mv $@.new $@

ifdef M1_START
# the start's earlier layouts and hold lists, which the clock, floorplan and
# hold checks read
$(addprefix $(RESULTS)/,floorplan.def placed.def cts.def): $(RESULTS)/%: $(M1_START)/%
	@mkdir -p $(RESULTS)
	cp $< $@

$(addprefix $(REPORTS)/,place.hold_cells cts.hold_cells global_route.hold_cells route.hold_cells): \
  $(REPORTS)/%: $(M1_START)/reports/%
	@mkdir -p $(REPORTS)
	cp $< $@

hold-table: $(addprefix $(REPORTS)/,place.hold_cells cts.hold_cells global_route.hold_cells route.hold_cells)
endif

# Revision 1's spare check: the change list's connections made, every other
# spare and revision pair as in the start, and the reach of the spares left.
# It uses SPARE_LEFS, SPARE_GRID and SPARE_REACH_UM of grade/checks.mk.
M1_SPARE_DIR := $(M1_BUILD)/checks/spares
M1_SPARE_DEF ?= $(M1_BUILD)/final.def
M1_SPARE_RECORD ?= $(M1_START_DIR)/reports/spares.tsv
M1_SPARE_LIST ?= $(M1_CHANGES)
M1_SPARE_START ?= $(M1_START_DIR)/final.def
# The spares that the revision takes leave the register block's tiles without
# some kinds, so the reach of what is left has a bar of its own: the NOR2's
# 32.5 um after this revision, rounded up, so that a change that empties
# further tiles is seen.
M1_SPARE_REACH_UM ?= 33
M1_SPARE_FAULTS := left_out unlisted_unused pair_not_turned other_untied used_input_moved extra_row

# $(call m1_spare_check,DEF,CHANGE_LIST)
m1_spare_check = python3 scripts/revision_spares.py $(1) $(M1_SPARE_RECORD) $(2) --start $(M1_SPARE_START) \
  $(addprefix --lef ,$(SPARE_LEFS)) --clock-port core_clk --clock-source 'lite_clk=*u_clkdiv*u_bypass' \
  --revision-low '*metal_rev*u_tie_low' --revision-high '*metal_rev*u_tie_high' --revision-bits 4 --pair-sites 4 \
  --metal-rev 1 --grid $(SPARE_GRID)

.PHONY: m1-spares m1-spares-test

m1-spares: $(M1_SPARE_DEF) scripts/revision_spares.py scripts/spare_report.py
	@mkdir -p $(M1_SPARE_DIR)
	@$(call m1_spare_check,$(M1_SPARE_DEF),$(M1_SPARE_LIST)) --reach-um $(M1_SPARE_REACH_UM) \
	  > $(M1_SPARE_DIR)/final.log 2>&1; status=$$?; cat $(M1_SPARE_DIR)/final.log; \
	[ $$status -eq 0 ] && echo "m1-spares: PASS" || { echo "m1-spares: FAIL"; exit 1; }

# Each fault of tests/cases/revision_spare_faults.py, made in a copy of the
# revision's DEF or change list, must fail with the finding that names it, and
# that finding must be absent from the undamaged layout's report. A bar of
# 1 um must fail the reach, and a missing change list must fail before
# anything is counted. The damaged DEFs are removed as they are read.
m1-spares-test: $(M1_SPARE_DEF) scripts/revision_spares.py scripts/spare_report.py \
  tests/cases/revision_spare_faults.py tests/cases/spare_faults.py
	@rm -rf $(M1_SPARE_DIR)/faults && mkdir -p $(M1_SPARE_DIR)/faults
	@$(call m1_spare_check,$(M1_SPARE_DEF),$(M1_SPARE_LIST)) > $(M1_SPARE_DIR)/faults/base.log 2>&1; \
	caught=0; missed=0; for fault in $(M1_SPARE_FAULTS); do \
	  copy=$(M1_SPARE_DIR)/faults/$$fault; \
	  python3 tests/cases/revision_spare_faults.py $$fault $(M1_SPARE_DEF) $(M1_SPARE_RECORD) $(M1_SPARE_LIST) \
	    $$copy > $$copy.make.log 2>&1 \
	    || { echo "$$fault: no damaged copy"; cat $$copy.make.log; missed=$$((missed + 1)); continue; }; \
	  $(call m1_spare_check,$$copy.def,$$copy.tsv) > $$copy.log 2>&1; status=$$?; rm -f $$copy.def; \
	  if [ $$status -eq 1 ] && grep -q -E -f $$copy.expect $$copy.log \
	    && ! grep -q -E -f $$copy.expect $(M1_SPARE_DIR)/faults/base.log; then \
	    echo "$$fault: rejected, $$(grep -m 1 -E -f $$copy.expect $$copy.log)"; caught=$$((caught + 1)); \
	  else echo "$$fault: not rejected with its finding $$(cat $$copy.expect)"; tail -n 5 $$copy.log; \
	    missed=$$((missed + 1)); fi; \
	done; \
	log=$(M1_SPARE_DIR)/faults/reach.log; \
	$(call m1_spare_check,$(M1_SPARE_DEF),$(M1_SPARE_LIST)) --reach-um 1 > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '^FAIL reach of inverter' $$log; then \
	  echo "bar of 1 um: rejected, $$(grep -m 1 -E '^FAIL reach of inverter' $$log)"; caught=$$((caught + 1)); \
	else echo "bar of 1 um: not rejected"; tail -n 5 $$log; missed=$$((missed + 1)); fi; \
	log=$(M1_SPARE_DIR)/faults/missing.log; rm -f $(M1_SPARE_DIR)/faults/missing.tsv; \
	$(call m1_spare_check,$(M1_SPARE_DEF),$(M1_SPARE_DIR)/faults/missing.tsv) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "^FAIL can't read change list" $$log; then \
	  echo "missing change list: rejected, $$(grep -m 1 '^FAIL' $$log)"; caught=$$((caught + 1)); \
	else echo "missing change list: not rejected"; tail -n 5 $$log; missed=$$((missed + 1)); fi; \
	echo "revision spare faults: $$caught rejected, $$missed missed"; \
	[ $$missed -eq 0 ] && echo "m1-spares-test: PASS" || { echo "m1-spares-test: FAIL"; exit 1; }

ifdef M1_START
# The revision's stage on the start's routed database: the change list's pins
# reconnected, its nets routed alone with every other net held, their wiring
# spliced into the patched layout, the final database written from it, and
# the final DEF held against the start outside the change's nets.
M1_ROUTING_LAYERS := M2-M5
M1_STAGE_SCRIPTS := eco/metal_rev1_stage.tcl eco/metal_rev1_route.tcl eco/metal_rev1_final.tcl scripts/def_splice.py
M1_STAGE_ENV = FLOW_DIR=$(GRADE_FLOW)

$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef &: $(M1_START)/final.odb \
  $(M1_START)/final.def $(M1_START)/final.spef $(M1_CHANGES) $(M1_STAGE_SCRIPTS) $(GRADE_FLOW)/flow.mk
	$(call run_stage,$(M1_STAGE_ENV) LOAD_DB=$(M1_START)/final.odb ECO_CHANGES=$(M1_CHANGES),eco/metal_rev1_stage.tcl,metal_eco)
	@grep '^metal eco:' $(LOGS)/metal_eco.log
	$(call run_stage,$(M1_STAGE_ENV) LOAD_DEF=$(RESULTS)/metal_eco.def ECO_NETS=$(RESULTS)/metal_eco.nets \
	  ECO_ROUTING_LAYERS=$(M1_ROUTING_LAYERS),eco/metal_rev1_route.tcl,metal_eco_route)
	@grep '^metal eco route:' $(LOGS)/metal_eco_route.log
	python3 scripts/def_splice.py splice --start $(M1_START)/final.def --changes $(M1_CHANGES) \
	  --patched $(RESULTS)/metal_eco.def --routed $(RESULTS)/metal_eco_routed.def --out $(RESULTS)/metal_eco_spliced.def
	$(call run_stage,$(M1_STAGE_ENV) LOAD_DEF=$(RESULTS)/metal_eco_spliced.def SPEF_FILE=$(M1_START)/final.spef \
	  ECO_DONT_TOUCH=$(RESULTS)/metal_eco.dont_touch ECO_NETS=$(RESULTS)/metal_eco.nets,eco/metal_rev1_final.tcl,metal_eco_final)
	@grep '^metal eco' $(LOGS)/metal_eco_final.log
	python3 scripts/def_splice.py check --start $(M1_START)/final.def --changes $(M1_CHANGES) $(RESULTS)/final.def
endif

# the revision's final layout, and its sign-off with the project's own checks;
# make released-digests needs every configuration built, so it runs apart
.PHONY: m1-layout m1-signoff m1-checks
m1-layout: m1-start m1-source
	$(MAKE) --no-print-directory $(M1_LAYOUT_VARS) eco

m1-signoff: m1-start m1-source
	$(MAKE) --no-print-directory DESIGN=$(M1_BASE) gds
	$(MAKE) --no-print-directory $(M1_LAYOUT_VARS) signoff
	$(MAKE) --no-print-directory m1-checks

m1-checks: m1-change-list m1-changes-proof m1-changes-proof-test m1-spares m1-spares-test m1-mask-list m1-mask-list-test mask-list-test m1-overflow

# A change list whose REPORT_OVERFLOW flag is kept by mask bit 1 must not be
# proved equal (tools/metal_rev1.mk).
M1_BAD_CHANGES := $(M1_BUILD)/proof/bad_changes.tsv

$(M1_BUILD)/proof/bad.v: $(M1_CHANGES) $(M1_START_DIR)/final.v scripts/apply_change_list.py
	@mkdir -p $(@D)
	awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "_080480_" && $$5 == "m1_keep0" {$$5 = "m1_keep1"; moved++} {print} \
	  END {exit moved != 1}' $(M1_CHANGES) > $(M1_BAD_CHANGES)
	python3 scripts/apply_change_list.py $(M1_BAD_CHANGES) $(M1_START_DIR)/final.v $@ $(M1_REGISTERS)

m1-changes-proof-test: m1-source $(M1_BUILD)/proof/bad.v
	$(MAKE) --no-print-directory $(M1_VARS) m1-changes-proof-test-run

# mask list: the start's GDS against the revision's, layer by layer; no base
# layer and no layer of the frozen table may differ, and no cell may move
M1_MASK_DIR := $(M1_CHECKS)/mask_list
# The kit's stream map has no Pad layer, and the layout draws nothing on it.
M1_FROZEN_LAYERS := $(shell sed -n 's/^layers = \[\(.*\)\]$$/\1/p' signoff/$(M1_NAME).toml | tr -d '"' | tr ',' ' ')
M1_MASK_FROZEN := $(subst $(space),$(comma),$(strip $(filter-out Pad,$(M1_FROZEN_LAYERS))))
M1_MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --threads $(THREADS) --top $(M1_BASE)

.PHONY: m1-mask-list m1-mask-list-test mask-list-test
m1-mask-list: $(M1_START_DIR)/final.gds $(M1_BUILD)/final.gds scripts/mask_list.py
	@mkdir -p $(M1_MASK_DIR)
	@test -n "$(M1_MASK_FROZEN)" || { echo "mask list: no frozen layers in signoff/$(M1_NAME).toml"; exit 1; }
	$(M1_MASK_LIST) --frozen $(M1_MASK_FROZEN) $(M1_START_DIR)/final.gds $(M1_BUILD)/final.gds \
	  > $(M1_MASK_DIR)/mask_list.txt 2>&1; status=$$?; cat $(M1_MASK_DIR)/mask_list.txt; [ $$status -eq 0 ]

# the start's GDS against itself passes, and against a copy with one spare
# inverter moved by one site fails
m1-mask-list-test: $(M1_START_DIR)/final.gds scripts/mask_list.py tests/cases/move_gds_instance.py
	@mkdir -p $(M1_MASK_DIR)
	$(M1_MASK_LIST) $< $< > $(M1_MASK_DIR)/self.log 2>&1; status=$$?; tail -n 1 $(M1_MASK_DIR)/self.log; [ $$status -eq 0 ]
	$(PYTHON_EXE) tests/cases/move_gds_instance.py $< $(M1_MASK_DIR)/moved.gds spare_00_00_inv0
	$(M1_MASK_LIST) $< $(M1_MASK_DIR)/moved.gds > $(M1_MASK_DIR)/moved.log 2>&1; status=$$?; \
	  grep '^FAIL: cell' $(M1_MASK_DIR)/moved.log; tail -n 1 $(M1_MASK_DIR)/moved.log; rm -f $(M1_MASK_DIR)/moved.gds; \
	  [ $$status -eq 1 ] && grep -q '^FAIL: cell spare_00_00_inv0 .* moved by (0.054, 0.000) um' $(M1_MASK_DIR)/moved.log

# CI: the mask list on small written pairs, each with its exit status and finding
MASK_CASE_DIR := build/checks/mask_list

# $(call mask_case,CASE,STATUS,PATTERN,OPTIONS)
mask_case = $(PYTHON_EXE) scripts/mask_list.py $(MASK_CASE_DIR)/$(1)/old.gds $(MASK_CASE_DIR)/$(1)/new.gds $(4) \
    > $(MASK_CASE_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq $(2) ] && grep -q -E '$(3)' $(MASK_CASE_DIR)/$(1).log; then \
    echo "$(1): exit $$status, $$(tail -n 1 $(MASK_CASE_DIR)/$(1).log)"; passed=$$((passed + 1)); \
  else \
    echo "$(1): exit $$status, expected $(2) and /$(3)/"; tail -n 20 $(MASK_CASE_DIR)/$(1).log; failed=$$((failed + 1)); \
  fi

mask-list-test: scripts/mask_list.py tests/cases/mask_list_cases.py
	@rm -rf $(MASK_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/mask_list_cases.py $(MASK_CASE_DIR)
	@passed=0; failed=0; \
	$(call mask_case,identical,0,^mask list: PASS$(comma) no layer changed$$); \
	$(call mask_case,metal,0,^mask list: PASS$(comma) 2 layers changed \(M2 2 shapes$(comma) M2.LABEL 2\)$$); \
	$(call mask_case,moved,1,^FAIL: cell u1 \(INVx1_ASAP7_75t_R\) moved by \(0.054$(comma) 0.000\) um); \
	$(call mask_case,frozen,1,^FAIL: frozen layer M2 \(20/0\) changed,--frozen M2); \
	$(call mask_case,base,1,^FAIL: base layer GATE \(7/0\) changed); \
	$(call mask_case,base_added,1,^FAIL: base layer LISD \(17/0\) only new); \
	$(call mask_case,unnamed,2,^mask list: FAIL \(not compared\)$(comma) layers without a name .*63/0); \
	$(call mask_case,truncated,2,^mask list: FAIL \(not compared\)$(comma) .*new.gds can.t be read); \
	echo "mask list cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The released speed grade is the revision's base, so its final DEF and
# hand-off views join the released ones that must rebuild byte for byte
# (make released-digests, in grade/grade.mk).
RELEASED_DEFS += build/meerane_bse_1g2/final.def:94e0b9ac2c96ca52
RELEASED_VIEWS += build/meerane_bse_1g2/views/meerane_bse_1g2.lef:8248beb17307872e \
  build/meerane_bse_1g2/views/meerane_bse_1g2_ss.lib:6f906171936c750e \
  build/meerane_bse_1g2/views/meerane_bse_1g2_ff.lib:f528f611997f072f \
  build/meerane_bse_1g2/views/meerane_bse_1g2.v:d04996408fd90046 \
  build/meerane_bse_1g2/views/meerane_bse_1g2.spef:2ee2bd2a2352c4c0 \
  build/meerane_bse_1g2/views/meerane_bse_1g2.func.sdc:49589e34ddd347f4 \
  build/meerane_bse_1g2/views/meerane_bse_1g2.scan.sdc:1befb2c3fef22bc2
RELEASED_TIMED += build/meerane_bse_1g2/views/meerane_bse_1g2.gds

# global-route overflow of the start's and the revision's final layouts,
# each routed again from scratch in a session that saves nothing
.PHONY: m1-overflow
m1-overflow:
	@for folder in $(M1_START_DIR) $(M1_BUILD); do \
	  echo "$$folder:"; \
	  LOAD_DB=$$folder/final.odb SPEF_FILE=$$folder/final.spef DESIGN=$(M1_BASE) \
	    SDC_FILE=constraints/$(M1_BASE).flow.sdc CONGESTION_REPORT=$$folder/reports/overflow.congestion.rpt \
	    $(call overflow,$$folder); \
	done

# the revision's cells and nets in its final layout; doc/metal_rev1.png is a
# copy reduced to 640 pixels
.PHONY: m1-picture
m1-picture: $(M1_BUILD)/final.def $(M1_CHANGES) eco/metal_rev1_picture.tcl
	@mkdir -p $(M1_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(M1_BUILD)/source/flow DEF_FILE=$< ECO_CHANGES=$(M1_CHANGES) \
	  IMAGE=$(M1_BUILD)/metal_rev1.png $(OPENROAD) -exit eco/metal_rev1_picture.tcl > $(M1_BUILD)/logs/picture.log 2>&1 \
	  || (tail -n 30 $(M1_BUILD)/logs/picture.log; exit 1)
	@grep '^revision picture' $(M1_BUILD)/logs/picture.log

# The revision keeps the speed grade's abstract: its LEF must agree with the
# start's, pin by pin and rectangle by rectangle, and so with the two-port
# block's.
# The final database is read from DEF, so the LEF lists the supply pins
# first, and the files differ in their order alone.
.PHONY: m1-check-lef
m1-check-lef: scripts/compare_lef.py
	$(MAKE) --no-print-directory DESIGN=$(M1_BASE) $(M1_START_DIR)/views/$(M1_BASE).lef
	@mkdir -p $(M1_CHECKS)
	python3 scripts/compare_lef.py $(M1_START_DIR)/views/$(M1_BASE).lef $(M1_BUILD)/views/$(M1_BASE).lef --tolerance-nm 0 \
	  > $(M1_CHECKS)/lef.log 2>&1; status=$$?; tail -n 1 $(M1_CHECKS)/lef.log; [ $$status -eq 0 ]
