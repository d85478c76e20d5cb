# unit proofs of the speed grade
# Each unit of grade/rtl that stands in for a released unit is synthesized
# alone by gatesyn and proved by eqcheck against a reference that gatesyn ref
# writes from the released file, once for every parameter set that the design
# gives it. A unit whose registers differ from the released ones is proved
# from a reset (mode reset), since its registers cannot be paired. A new
# module of grade/rtl that no released unit has is proved inside the unit that
# reads it. Only the verdict EQUIVALENT passes.
UNIT_ROOT = $(GRADE_BUILD)/units

# proofs: module, parameters, files read beside the unit and beside the
# released unit, reset inputs with their values and the reset's length, and
# the clocks of a unit with more than core_clk
UNIT_PROOFS = pilot_gen $(addprefix twiddle_,$(TWIDDLE_EXPONENTS)) regs

pilot_gen_module := bse_pilot_gen
pilot_gen_files := rtl/bse_booth_recode.sv
pilot_gen_reference_files := rtl/bse_booth_recode.sv
pilot_gen_reset := core_reset: 1
pilot_gen_reset_cycles := 1

# The twiddle registers hold other values than the released ones, and the
# unit has no reset. The proof starts after two cycles with both loads
# asserted, which fill both register stages from the inputs.
TWIDDLE_EXPONENTS := 0 1 2 3 4 6 9
$(foreach exponent,$(TWIDDLE_EXPONENTS),\
  $(eval twiddle_$(exponent)_module := bse_fft_twiddle)\
  $(eval twiddle_$(exponent)_parameters := EXPONENT=$(exponent))\
  $(eval twiddle_$(exponent)_files := rtl/bse_carry_save.sv rtl/bse_clock_gate.sv)\
  $(eval twiddle_$(exponent)_reference_files := rtl/bse_constant_multiplier.sv rtl/bse_clock_gate.sv)\
  $(eval twiddle_$(exponent)_reset := product_load: 1$(comma) result_load: 1)\
  $(eval twiddle_$(exponent)_reset_cycles := 2))

# The register unit keeps the released registers, so it is proved without a
# reset. Its revision bits come from tie-low cells, which the proof must read
# as 0 against the released unit's reserved bits.
regs_module := bse_regs
regs_parameters := PORTS=2
regs_files := rtl/bse_axil.sv grade/rtl/bse_metal_rev.sv
regs_reference_files := rtl/bse_axil.sv
regs_clocks := lite_clk core_clk

# the unit that the failing case damages, with one operator changed
UNIT_FAULT := pilot_gen

# the revision wrapper as a metal revision would leave it, each bit moved to
# its tie-high, so the register unit reads 15 in STATUS bits 31:28
REVISION_WRAPPER := grade/rtl/bse_metal_rev.sv
revised_files = $(filter-out $(REVISION_WRAPPER),$(regs_files)) $(UNIT_ROOT)/fault_source/$(notdir $(REVISION_WRAPPER))

unit_file = grade/rtl/$($(1)_module).sv
unit_port = $(if $(shell grep -l 'input  *logic  *$(2)\b' $(call unit_file,$(1))),$(2))
# a unit of two clocks is proved with the control rule off, so crossings between them are not checked
unit_clocks = $(if $($(1)_clocks),"clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(1)_clocks),'$(clock)'))]" \
  "control_rule: off",$(if $(call unit_port,$(1),core_clk),"clock: ['core_clk']"))

# $(call unit_job,PROOF,FOLDER,UNIT FILE[,FILES READ BESIDE IT]) writes the
# netlist, the reference and the job
define unit_job
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn --top $($(1)_module) $(addprefix -G ,$($(1)_parameters)) $(addprefix --lib ,$(STD_LIBS)) \
	  --threads $(THREADS) --same-polarity --stages $(2)/in/stages -o $(2)/in/net.v $(3) $(or $(4),$($(1)_files)) \
	  > $(2)/synth.log 2>&1 || (tail -n 30 $(2)/synth.log; exit 1)
	gatesyn ref --top $($(1)_module) $(addprefix -G ,$($(1)_parameters)) $(addprefix --lib ,$(STD_LIBS)) \
	  -o $(2)/in/ref.v --findings $(2)/findings.txt rtl/$($(1)_module).sv $($(1)_reference_files) \
	  > $(2)/ref.log 2>&1 || (tail -n 30 $(2)/ref.log; exit 1)
	@! grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(2)/findings.txt \
	  || { echo "$(1): the reference has findings that the proof would not cover"; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$($(1)_module)'" \
	  "verilog_design2_top: '$($(1)_module)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STD_LIBS),'$(lib)'))]" \
	  "mode: $(if $($(1)_reset),reset,replace)" \
	  $(if $($(1)_reset),"reset: {$($(1)_reset)}" "reset_cycles: $($(1)_reset_cycles)") \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  $(call unit_clocks,$(1)) \
	  $(if $(call unit_port,$(1),scan_en),"constants: {scan_en: 0}") \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(2)/job.yaml
endef

UNIT_TARGETS := $(addprefix grade-unit-,$(UNIT_PROOFS))

.PHONY: grade-units-proof grade-units-proof-test grade-units-list $(UNIT_TARGETS)

grade-units-proof: grade-units-list $(UNIT_TARGETS)

# every file of grade/rtl but the top must have a proof, or be read by one
grade-units-list:
	@for file in $(filter-out grade/rtl/$(GRADE).sv,$(GRADE_UNITS)); do \
	  echo " $(foreach proof,$(UNIT_PROOFS),$(call unit_file,$(proof)) $($(proof)_files)) " | grep -q " $$file " \
	    || { echo "$$file: no unit proof"; exit 1; }; \
	done

$(UNIT_TARGETS): grade-unit-%: grade-units-list
	$(call unit_job,$*,$(UNIT_ROOT)/$*,$(call unit_file,$*))
	cd $$(realpath $(UNIT_ROOT)/$*) && eqcheck --config job.yaml > run.log 2>&1 \
	  || (tail -n 30 run.log; echo "$*: no proof"; exit 1)
	@grep 'Verdict: ' $(UNIT_ROOT)/$*/run.log | tail -n 1 | grep -q 'Verdict: EQUIVALENT (exit 0)' \
	  || { echo "$*: no verdict EQUIVALENT"; exit 1; }
	@echo "$*: $$(grep 'Verdict: ' $(UNIT_ROOT)/$*/run.log | tail -n 1 | sed 's/.*Verdict: //' | cut -c 1-160)"

# $(call unit_rejected,FOLDER,WHAT) passes only on exit 1 with the verdict NOT-EQUIVALENT
unit_rejected = cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep 'Verdict: ' run.log | tail -n 1; \
  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; then \
    echo "unit proof test: $(2) was rejected"; \
  else \
    echo "unit proof test: $(2) was not rejected (exit $$status)"; exit 1; \
  fi; }

# The unit with one operator changed, and the register unit with its revision
# bits moved to the tie-highs, must each be proved different. No answer (exit
# 2), a crash or a proof of equality fails this test.
grade-units-proof-test: tests/cases/unit_fault.py
	rm -rf $(UNIT_ROOT)/fault_source && mkdir -p $(UNIT_ROOT)/fault_source
	python3 tests/cases/unit_fault.py $(call unit_file,$(UNIT_FAULT)) \
	  $(UNIT_ROOT)/fault_source/$($(UNIT_FAULT)_module).sv
	$(call unit_job,$(UNIT_FAULT),$(UNIT_ROOT)/fault,$(UNIT_ROOT)/fault_source/$($(UNIT_FAULT)_module).sv)
	@$(call unit_rejected,$(UNIT_ROOT)/fault,the faulty unit)
	sed -e 's/\.L (revision_bit)/.L ()/' -e 's/\.H ()/.H (revision_bit)/' $(REVISION_WRAPPER) \
	  > $(UNIT_ROOT)/fault_source/$(notdir $(REVISION_WRAPPER))
	@grep -q '\.H (revision_bit)' $(UNIT_ROOT)/fault_source/$(notdir $(REVISION_WRAPPER)) \
	  && grep -q '\.L ()' $(UNIT_ROOT)/fault_source/$(notdir $(REVISION_WRAPPER)) \
	  || { echo "unit proof test: no revision made in $(REVISION_WRAPPER)"; exit 1; }
	$(call unit_job,regs,$(UNIT_ROOT)/revision,$(call unit_file,regs),$(revised_files))
	@$(call unit_rejected,$(UNIT_ROOT)/revision,the register unit after a metal revision)
