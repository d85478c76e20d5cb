# Speed grade meerane_bse_1g2: the two-port block closed at 833 ps
#
# The released configurations are built from rtl/, flow/, their constraints
# and the synthesis script, none of which the speed grade edits. Its own
# units stand in grade/rtl under the released module names, and its file list
# in designs/meerane_bse_1g2.json picks them in place of the released files.
# Synthesis and layout run from copies in build/meerane_bse_1g2/source: the
# RTL of the file list, the synthesis script, and the flow scripts with the
# speed grade's settings (grade/settings.tcl) read after the released ones.
GRADE := meerane_bse_1g2
# the Makefile's default, set here too since the copies live in the build folder
BUILD_DIR ?= build/$(DESIGN)
GRADE_BUILD := $(if $(filter $(GRADE),$(DESIGN)),$(BUILD_DIR),build/$(GRADE))
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_JSON := designs/$(GRADE).json
GRADE_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_JSON)"))["files"])')
GRADE_UNITS := $(sort $(wildcard grade/rtl/*.sv))

ifeq ($(DESIGN),$(GRADE))
override PORTS := 2
override DESIGN_JSON := $(GRADE_JSON)
# the top holds the two-port block as u_bse
override BLOCK_SCOPE := u_bse.
override RTL := $(GRADE_FILES)
override PERIOD_ARG := +period_ns=0.833
SYNTH_SCRIPT := $(GRADE_SOURCE)/tools/synth.tcl
FLOW_MAKE := $(GRADE_SOURCE)/flow/flow.mk
endif

.PHONY: grade-files grade-files-test grade-front

# The file list is the released RTL with each file of grade/rtl in place of
# the released file of the same name; the three-port top is left out.
grade_expected = $(filter-out $(addprefix rtl/,$(notdir $(GRADE_UNITS)) meerane_bse_p3.sv),$(sort $(wildcard rtl/*.sv))) \
  $(GRADE_UNITS)

grade-files:
	@python3 scripts/check_file_list.py $(GRADE_JSON) $(grade_expected)

# a list with one released unit left in beside its replacement must fail
grade-files-test:
	@mkdir -p $(GRADE_BUILD)/file_list_test
	python3 -c 'import json, sys; d = json.load(open("$(GRADE_JSON)")); d["files"].insert(0, "rtl/bse_fft16.sv"); \
	  json.dump(d, open(sys.argv[1], "w"))' $(GRADE_BUILD)/file_list_test/design.json
	! python3 scripts/check_file_list.py $(GRADE_BUILD)/file_list_test/design.json $(grade_expected)

# the copy that synthesis reads: the file list's RTL, the constraints and the
# synthesis script, which reads the RTL and constraints beside its folder
$(GRADE_SOURCE)/tools/synth.tcl: $(GRADE_FILES) $(wildcard constraints/$(GRADE).*.sdc) constraints/meerane_bse.scan.sdc \
  tools/synth.tcl $(GRADE_JSON)
	rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tools $(GRADE_SOURCE)/constraints
	mkdir -p $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tools $(GRADE_SOURCE)/constraints
	cp $(GRADE_FILES) $(GRADE_SOURCE)/rtl/
	cp constraints/$(GRADE).*.sdc constraints/meerane_bse.scan.sdc $(GRADE_SOURCE)/constraints/
	cp tools/synth.tcl $@

# the copy of the flow: the released scripts, the speed grade's settings and
# scan tail read after the released ones, the pins placed from the two-port
# block's table, and the stage rules pointed at the copy
GRADE_FLOW := $(GRADE_SOURCE)/flow
$(GRADE_FLOW)/flow.mk: flow/flow.mk $(wildcard flow/*.tcl) grade/settings.tcl grade/scan.tcl grade/pins.tcl grade/pins.txt \
  grade/grade.mk
	rm -rf $(GRADE_FLOW) && mkdir -p $(GRADE_FLOW)
	cp flow/*.tcl $(GRADE_FLOW)/
	printf '\n# the speed grade'"'"'s scan tail\nsource [file join [file dirname [info script]] grade_scan.tcl]\n' \
	  >> $(GRADE_FLOW)/scan.tcl
	cp grade/scan.tcl $(GRADE_FLOW)/grade_scan.tcl
	sed -i 's|^place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $$corner_keep$$|source [file join [file dirname [info script]] grade_pins.tcl]|' \
	  $(GRADE_FLOW)/floorplan.tcl
	@grep -q '^source .*grade_pins.tcl' $(GRADE_FLOW)/floorplan.tcl || { echo "flow copy: pins not taken from the table"; exit 1; }
	cp grade/pins.tcl $(GRADE_FLOW)/grade_pins.tcl
	cp grade/pins.txt $(GRADE_FLOW)/grade_pins.txt
	printf '\n# the speed grade'"'"'s settings\nsource [file join [file dirname [info script]] grade_settings.tcl]\n' \
	  >> $(GRADE_FLOW)/settings.tcl
	cp grade/settings.tcl $(GRADE_FLOW)/grade_settings.tcl
	ln -sfn $(CURDIR)/scripts $(GRADE_SOURCE)/scripts
	sed -e 's|\bflow/\([a-z_]*\.tcl\)|$(GRADE_FLOW)/\1|g' \
	  -e 's|^LIBRARY_BLOCKS := meerane_bse meerane_bse_p3$$|LIBRARY_BLOCKS := meerane_bse $(GRADE)|' \
	  -e 's|$$(filter meerane_bse,$$(DESIGN)),signoff/bump_map.csv|$$(filter meerane_bse $(GRADE),$$(DESIGN)),signoff/bump_map.csv|' \
	  flow/flow.mk > $@.new
	@test $$(grep -c '$(GRADE_FLOW)/' $@.new) -ge 12 || { echo "flow copy: stage scripts not redirected"; exit 1; }
	@! grep -n -E '(^|[ ,:])flow/[a-z_]+\.tcl' $@.new || { echo "flow copy: released stage scripts left in"; exit 1; }
	@grep -q '^LIBRARY_BLOCKS := meerane_bse $(GRADE)$$' $@.new || { echo "flow copy: library blocks not set"; exit 1; }
	@grep -q 'filter meerane_bse $(GRADE),' $@.new || { echo "flow copy: bump map not set"; exit 1; }
	mv $@.new $@

# CI: the lock, the design and the bench of the speed grade
grade-front:
	signoff run signoff/$(GRADE).toml -j $(THREADS) --only lock,design,bench --out build/signoff-front/$(GRADE)

# timing study by group: worst setup slack at SS at placement (ideal clocks)
# and on the final layout (propagated clocks, its own extraction)
.PHONY: grade-study
study_run = LOAD_DB=$(1) $(2) SDC_FILE=constraints/$(GRADE).flow.sdc STUDY_TABLE=$(3) FLOW_DIR=$(GRADE_FLOW) \
  $(PNR) scripts/timing_groups.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; grep '^study:' $(4)

grade-study: $(GRADE_BUILD)/place.odb $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.spef scripts/timing_groups.tcl
	@mkdir -p $(GRADE_BUILD)/reports $(GRADE_BUILD)/logs
	@$(call study_run,$(GRADE_BUILD)/place.odb,,$(GRADE_BUILD)/reports/study_place.tsv,$(GRADE_BUILD)/logs/study_place.log)
	@$(call study_run,$(GRADE_BUILD)/final.odb,SPEF_FILE=$(GRADE_BUILD)/final.spef,$(GRADE_BUILD)/reports/study_final.tsv,$(GRADE_BUILD)/logs/study_final.log)

# the abstract against the two-port block's
include grade/lef.mk

# port registers after each tree build, and SLVT by unit
include grade/checks.mk

# the speed grade's own checks beside sign-off's and the shared ones
.PHONY: grade-checks
grade-checks: grade-files grade-files-test grade-study grade-port-registers grade-port-registers-test grade-slvt-units \
  grade-slvt-units-test grade-check-lef grade-check-lef-test grade-utilization grade-utilization-test check-library

# The released configurations' final DEFs, rebuilt beside the speed grade's
# files, must equal their releases (R13, D5 and F2). Build them first with
# make eco for each design and make eco-layout.
RELEASED_DEFS := build/meerane_bse/final.def:d94bcd75437a4903 build/meerane_bse_p3/final.def:6f5c814ca44e27f1 \
  build/meerane_bse_p3_r16/final.def:eb0116fee4b0d2b3

.PHONY: released-digests
released-digests:
	@failed=0; for item in $(RELEASED_DEFS); do \
	  python3 scripts/check_digest.py $${item%%:*} $${item##*:} || failed=1; \
	done; [ $$failed -eq 0 ]

# The pin table is the two-port block's, written from its final DEF, which
# must be release 1.3's.
.PHONY: grade-pins
grade-pins: build/meerane_bse/final.def scripts/pin_positions.py
	python3 scripts/check_digest.py $< d94bcd75437a4903
	python3 scripts/pin_positions.py $< "the two-port block's final DEF of release 1.3 (SHA-256 d94bcd75437a4903)" \
	  > $(GRADE_BUILD)/pins.txt
	diff grade/pins.txt $(GRADE_BUILD)/pins.txt && echo "grade-pins: the committed table is the two-port block's"

# global-route overflow of the speed grade's and the two-port block's final
# layouts, each routed again from scratch in a session that saves nothing
.PHONY: grade-overflow
grade-overflow:
	@for design in meerane_bse $(GRADE); do \
	  folder=build/$$design; echo "$$folder:"; \
	  LOAD_DB=$$folder/final.odb SPEF_FILE=$$folder/final.spef DESIGN=$$design \
	    SDC_FILE=constraints/$$design.flow.sdc CONGESTION_REPORT=$$folder/reports/overflow.congestion.rpt \
	    $(call overflow,$$folder); \
	done
