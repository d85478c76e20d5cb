# The speed grade's abstract must be a drop-in for the released two-port
# block's: the same outline, pins and obstruction layers, apart from the macro
# name. Both views are read where make views writes them.
.PHONY: grade-check-lef grade-check-lef-test

RELEASED_LEF := build/meerane_bse/views/meerane_bse.lef
GRADE_LEF := build/$(GRADE)/views/$(GRADE).lef
GRADE_LEF_CHECKS := build/$(GRADE)/checks/lef
GRADE_LEF_DAMAGE := $(GRADE_LEF_CHECKS)/damaged
# 0 compares every coordinate exactly, and the script takes at most 0.5
GRADE_LEF_TOLERANCE_NM := 0

# $(call compare_lef,CANDIDATE,LOG)
compare_lef = python3 scripts/compare_lef.py $(RELEASED_LEF) $(1) --tolerance-nm $(GRADE_LEF_TOLERANCE_NM) > $(2) 2>&1

grade-check-lef: $(GRADE_LEF) $(RELEASED_LEF) scripts/compare_lef.py
	@mkdir -p $(GRADE_LEF_CHECKS)
	@$(call compare_lef,$(GRADE_LEF),$(GRADE_LEF_CHECKS)/compare.log); status=$$?; \
	  head -n 60 $(GRADE_LEF_CHECKS)/compare.log; [ $$status -eq 0 ]

# Each damaged copy of the speed grade's abstract must fail with its finding
# named. The faults and their pins are those of damage_views.py.
GRADE_LEF_FAULTS := "moved_pin:^FAIL pin s_ant_tdata\[0\] M[0-9]+ RECT " \
  "changed_direction:^FAIL pin m_beam_tvalid direction OUTPUT in .*, INPUT in "

grade-check-lef-test: $(GRADE_LEF) $(RELEASED_LEF) scripts/compare_lef.py tests/cases/damage_views.py
	@rm -rf $(GRADE_LEF_DAMAGE) && mkdir -p $(GRADE_LEF_DAMAGE)
	$(PYTHON_EXE) tests/cases/damage_views.py move_pin $(GRADE_LEF) $(GRADE_LEF_DAMAGE)/moved_pin.lef
	$(PYTHON_EXE) tests/cases/damage_views.py change_direction $(GRADE_LEF) $(GRADE_LEF_DAMAGE)/changed_direction.lef
	@caught=0; missed=0; \
	for case in $(GRADE_LEF_FAULTS); do \
	  fault=$${case%%:*}; finding=$${case#*:}; log=$(GRADE_LEF_DAMAGE)/$$fault.log; \
	  if $(call compare_lef,$(GRADE_LEF_DAMAGE)/$$fault.lef,$$log); then \
	    echo "$$fault: not rejected"; missed=$$((missed + 1)); \
	  elif grep -q -E "$$finding" $$log; then \
	    echo "$$fault: rejected, $$(grep -m 1 -E "$$finding" $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "$$fault: failed without the finding"; tail -n 5 $$log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "LEF faults: $$caught passed, $$missed failed"; [ $$missed -eq 0 ]
