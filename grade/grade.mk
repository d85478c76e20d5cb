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
# the revision's tie cells have no model in tb/cells
override CELL_MODELS := $(wildcard tb/cells/*.sv) $(GRADE_BUILD)/cells/tie_cells.v
lint-rtl lint sim-verilator sim-four-state: $(GRADE_BUILD)/cells/tie_cells.v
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
# The copy also reads the speed grade's own commands after linking, which keep
# the revision pairs (tools/grade_synth.tcl).
$(GRADE_SOURCE)/tools/synth.tcl: $(GRADE_FILES) $(wildcard constraints/$(GRADE).*.sdc) constraints/meerane_bse.scan.sdc \
  tools/synth.tcl tools/grade_synth.tcl $(GRADE_JSON)
	rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tools $(GRADE_SOURCE)/constraints
	mkdir -p $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tools $(GRADE_SOURCE)/constraints
	cp $(GRADE_FILES) $(GRADE_SOURCE)/rtl/
	cp constraints/$(GRADE).*.sdc constraints/meerane_bse.scan.sdc $(GRADE_SOURCE)/constraints/
	cp tools/grade_synth.tcl $(GRADE_SOURCE)/tools/
	sed 's|^link_design $$design$$|&\nsource [file join [file dirname [info script]] grade_synth.tcl]|' tools/synth.tcl > $@.new
	@grep -q '^source .*grade_synth.tcl' $@.new || { echo "synthesis copy: the speed grade's commands not read"; exit 1; }
	mv $@.new $@

# The tie cells' models are the kit's, taken from its model file by name. The
# file's timescale is left behind, since the RTL sets none.
KIT_SIMPLE_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

$(GRADE_BUILD)/cells/tie_cells.v: $(KIT_SIMPLE_MODELS)
	@mkdir -p $(@D)
	awk '/^module TIE(HI|LO)x1_ASAP7_75t_R /,/^endmodule/' $< > $@.new
	@test $$(grep -c '^endmodule' $@.new) -eq 2 || { echo "tie cell models: not found in $<"; exit 1; }
	mv $@.new $@

# the copy of the flow: the released scripts, the speed grade's settings and
# scan tail read after the released ones, the pins placed from the two-port
# block's table, and the stage rules pointed at the copy
GRADE_FLOW := $(GRADE_SOURCE)/flow
$(GRADE_FLOW)/flow.mk: flow/flow.mk $(wildcard flow/*.tcl) grade/settings.tcl grade/scan.tcl flow/pins/meerane_bse.txt \
  grade/revision.tcl grade/spares.tcl grade/spare_flops.tcl grade/grade.mk
	rm -rf $(GRADE_FLOW) && mkdir -p $(GRADE_FLOW)
	cp flow/*.tcl $(GRADE_FLOW)/
	sed -i '0,/^source .*scan\.tcl\]$$/s||&\nsource [file join [file dirname [info script]] grade_revision.tcl]|' \
	  $(GRADE_FLOW)/floorplan.tcl
	@grep -q '^source .*grade_revision.tcl' $(GRADE_FLOW)/floorplan.tcl || { echo "flow copy: revision pairs not held"; exit 1; }
	cp grade/revision.tcl $(GRADE_FLOW)/grade_revision.tcl
	sed -i 's|^save_stage global_place$$|&\nsource [file join [file dirname [info script]] grade_spares.tcl]|' \
	  $(GRADE_FLOW)/place.tcl
	@grep -q '^source .*grade_spares.tcl' $(GRADE_FLOW)/place.tcl || { echo "flow copy: spares not placed"; exit 1; }
	sed -i 's|^stitch_scan_chains .*|&\nsource [file join [file dirname [info script]] grade_spare_flops.tcl]\nspare_flops_hold|' \
	  $(GRADE_FLOW)/place.tcl
	@test $$(grep -c '^spare_flops_hold$$' $(GRADE_FLOW)/place.tcl) -eq 1 || { echo "flow copy: spare flops not held"; exit 1; }
	sed -i -e 's|^clock_tree_synthesis .*|source [file join [file dirname [info script]] grade_spare_flops.tcl]\nspare_flops_release\n&|' \
	  -e 's|^order_chains_by_leaf .*|&\nspare_flops_hold|' $(GRADE_FLOW)/cts.tcl
	@test $$(grep -c -E '^spare_flops_(hold|release)$$' $(GRADE_FLOW)/cts.tcl) -eq 2 || { echo "flow copy: spare flops not released"; exit 1; }
	cp grade/spares.tcl $(GRADE_FLOW)/grade_spares.tcl
	cp grade/spare_flops.tcl $(GRADE_FLOW)/grade_spare_flops.tcl
	printf '\n# the speed grade'"'"'s scan tail\nsource [file join [file dirname [info script]] grade_scan.tcl]\n' \
	  >> $(GRADE_FLOW)/scan.tcl
	cp grade/scan.tcl $(GRADE_FLOW)/grade_scan.tcl
	cp flow/pins/meerane_bse.txt $(GRADE_FLOW)/grade_pins.txt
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

# port registers after each tree build, SLVT by unit and the scan_out drivers
include grade/checks.mk

# the speed grade's own checks beside sign-off's and the shared ones
.PHONY: grade-checks
grade-checks: grade-files grade-files-test grade-study grade-port-registers grade-port-registers-test grade-slvt-units \
  grade-slvt-units-test grade-check-lef grade-check-lef-test grade-utilization grade-utilization-test check-library \
  grade-scan-out grade-scan-out-test grade-spares grade-spares-test

# The released configurations' final DEFs, rebuilt beside the speed grade's
# files, must equal their releases (R26, D14 and F9), and their hand-off views
# must equal the views written from those layouts. Build them first with make
# eco and make views for each design and make eco-layout; the ECO's views are
# written with its own variables, as make eco-signoff does.
RELEASED_DEFS := build/meerane_bse/final.def:95e2dca0303d1fa6 build/meerane_bse_p3/final.def:e52cedfe898a7ecf \
  build/meerane_bse_p3_r16/final.def:1c36e62ec1dc37e2
RELEASED_VIEWS := build/meerane_bse/views/meerane_bse.lef:229056f2d3677aa4 \
  build/meerane_bse/views/meerane_bse_ss.lib:425454138f73caa8 build/meerane_bse/views/meerane_bse_ff.lib:261c0e166e38fb33 \
  build/meerane_bse/views/meerane_bse.v:351536d1076e4c09 build/meerane_bse/views/meerane_bse.spef:853b8ebc6df04970 \
  build/meerane_bse/views/meerane_bse.func.sdc:80c0fc2c01697ce7 build/meerane_bse/views/meerane_bse.scan.sdc:66f6509b3f698277 \
  build/meerane_bse_p3/views/meerane_bse_p3.lef:00674009c474951f \
  build/meerane_bse_p3/views/meerane_bse_p3_ss.lib:be3146d05b3d1490 \
  build/meerane_bse_p3/views/meerane_bse_p3_ff.lib:dda84fad98899d6c \
  build/meerane_bse_p3/views/meerane_bse_p3.v:ac94221e0ff647be \
  build/meerane_bse_p3/views/meerane_bse_p3.spef:f94ca998abf42f24 \
  build/meerane_bse_p3/views/meerane_bse_p3.func.sdc:ab01c6f08ca6c46d \
  build/meerane_bse_p3/views/meerane_bse_p3.scan.sdc:da76004be6f8e399 \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.lef:00674009c474951f \
  build/meerane_bse_p3_r16/views/meerane_bse_p3_ss.lib:e340eac4b88d427d \
  build/meerane_bse_p3_r16/views/meerane_bse_p3_ff.lib:43c9812e3acfb60f \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.v:887e0d0629505189 \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.spef:a7b309eefc204700 \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.func.sdc:183bdc15a2a69ff6 \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.scan.sdc:0da68a6221bd06ef

# The GDS holds the time it was written in the header of its library and of
# every structure, so a rebuild differs from the release in those bytes and
# its digest is not compared. It must be there all the same.
RELEASED_TIMED := build/meerane_bse/views/meerane_bse.gds build/meerane_bse_p3/views/meerane_bse_p3.gds \
  build/meerane_bse_p3_r16/views/meerane_bse_p3.gds

# $(call released_check,FILE:DIGITS ...,GDS ...)
released_check = ( failed=0; \
  for item in $(1); do python3 scripts/check_digest.py $${item%%:*} $${item\#\#*:} || failed=1; done; \
  for file in $(2); do \
    if [ -f $$file ]; then echo "not compared: $$file carries the time it was written"; \
    else echo "FAIL $$file is missing"; failed=1; fi; \
  done; [ $$failed -eq 0 ] )

.PHONY: released-digests released-digests-test
released-digests:
	@$(call released_check,$(RELEASED_DEFS) $(RELEASED_VIEWS),$(RELEASED_TIMED))

# A Liberty view with one arc moved, a view and a GDS that are not there must
# each fail the check with their finding.
RELEASED_DAMAGE := build/checks/released
ALTERED_VIEW := build/meerane_bse/views/meerane_bse_ss.lib

released-digests-test: scripts/check_digest.py tests/cases/damage_views.py
	@rm -rf $(RELEASED_DAMAGE) && mkdir -p $(RELEASED_DAMAGE)
	$(DAMAGE) shift_arc $(ALTERED_VIEW) $(RELEASED_DAMAGE)/$(notdir $(ALTERED_VIEW))
	@caught=0; missed=0; \
	$(call rejected,altered view,$(call released_check,$(patsubst $(ALTERED_VIEW):%,$(RELEASED_DAMAGE)/$(notdir $(ALTERED_VIEW)):%,$(RELEASED_VIEWS)),$(RELEASED_TIMED)) > $(RELEASED_DAMAGE)/altered.log 2>&1,$(RELEASED_DAMAGE)/altered.log,^FAIL $(RELEASED_DAMAGE)/$(notdir $(ALTERED_VIEW)) has SHA-256); \
	$(call rejected,missing view,$(call released_check,$(patsubst $(ALTERED_VIEW):%,$(RELEASED_DAMAGE)/missing.lib:%,$(RELEASED_VIEWS)),$(RELEASED_TIMED)) > $(RELEASED_DAMAGE)/missing_view.log 2>&1,$(RELEASED_DAMAGE)/missing_view.log,^FAIL cannot read $(RELEASED_DAMAGE)/missing.lib); \
	$(call rejected,missing GDS,$(call released_check,$(RELEASED_VIEWS),$(RELEASED_TIMED) $(RELEASED_DAMAGE)/missing.gds) > $(RELEASED_DAMAGE)/missing_gds.log 2>&1,$(RELEASED_DAMAGE)/missing_gds.log,^FAIL $(RELEASED_DAMAGE)/missing.gds is missing); \
	echo "released faults: $$caught passed, $$missed failed"; [ $$missed -eq 0 ]

# The pin table is the two-port block's, written from release 1.3's final
# DEF. The released two-port block places its pins from it, and its final
# DEF must give the same pins; the table's first line, which names its
# source, is not compared.
.PHONY: grade-pins
grade-pins: build/meerane_bse/final.def scripts/pin_positions.py
	python3 scripts/pin_positions.py $< "the two-port block's final DEF" > $(GRADE_BUILD)/pins.txt
	tail -n +2 flow/pins/meerane_bse.txt > $(GRADE_BUILD)/pins.committed.txt
	tail -n +2 $(GRADE_BUILD)/pins.txt | diff $(GRADE_BUILD)/pins.committed.txt - \
	  && echo "grade-pins: the committed table is the two-port block's"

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
