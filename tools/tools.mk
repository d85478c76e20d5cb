THREADS ?= 8
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries in the three flavours that layout may use, macros last
STD_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram_256x128.lib

# synthesis
# The script reads the RTL and constraints beside its own folder, so a
# patched copy of the sources brings a copy of the script with it.
SYNTH_SCRIPT ?= tools/synth.tcl

$(NETLIST): $(RTL) constraints/$(DESIGN).func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR)
	gatesyn $(SYNTH_SCRIPT) $(NETLIST) $(SYNTH_DIR) $(DESIGN) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	@! grep -h "SDC-002" $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# layout tool, with the command line of OpenROAD, and its hooks for the stages
PNR := laypnr -exit -no_splash -threads $(THREADS)
export FLOW_HOOKS := tools/hooks

# lint
lint-rtl:
	gatesyn lint --top $(DESIGN) --rules chip --portable $(addprefix --ours ,$(CELL_MODELS) $(MACRO_MODELS)) $(RTL)

# four-state simulation
sim-four-state: $(RTL) $(MACRO_MODELS) $(BENCH) $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)/four_state
	@for test in $(TESTS); do \
	  log=$(abspath $(SIM_DIR))/four_state/$$test.log; \
	  (cd $(SIM_DIR)/four_state && poppy sim --top $(BENCH_TOP) --threads $(THREADS) $(addprefix -D ,$(BENCH_DEFINES)) \
	    $(abspath $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH)) +test=$$test $(PERIOD_ARG)) > $$log 2>&1; \
	  status=$$?; \
	  [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS' && echo "$$test: BENCH PASS" \
	    || { tail -n 20 $$log; echo "$$test: BENCH FAIL"; exit 1; }; \
	done

# equivalence of a netlist with the RTL: the last placed one in CI, the final
# routed one in the whole sign-off
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan is held off and
# the scan outputs come off both designs.
EQUIV_ROOT = $(or $(realpath $(BUILD_DIR)),$(error no build folder $(BUILD_DIR)))

# $(call equiv_job,NETLIST,FOLDER) writes the reference, the netlist and the job
define equiv_job
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/findings.txt $(RTL) > $(2)/ref.log 2>&1 \
	  || (tail -n 30 $(2)/ref.log; exit 1)
	python3 scripts/drop_ports.py scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STD_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(2)/job.yaml
endef

# $(call equiv_proof,NETLIST,FOLDER) passes only on the verdict EQUIVALENT
define equiv_proof
	$(call equiv_job,$(1),$(2))
	cd $(2) && eqcheck --config job.yaml > run.log 2>&1 || (tail -n 30 run.log; exit 1)
	@grep 'Verdict: ' $(2)/run.log | tail -n 1 | grep -q 'Verdict: EQUIVALENT (exit 0)' \
	  || { echo "equivalence: no verdict EQUIVALENT in $(2)/run.log"; exit 1; }
	@tail -n 3 $(2)/run.log
endef

equiv: $(RESULTS)/placed.v $(NETLIST)
	$(call equiv_proof,$<,$(EQUIV_ROOT)/equiv)

# a metal revision names a copy of the final netlist here (tools/metal_rev1.mk)
EQUIV_FINAL_NETLIST ?= $(RESULTS)/final.v

equiv-final: $(EQUIV_FINAL_NETLIST) $(NETLIST)
	$(call equiv_proof,$<,$(EQUIV_ROOT)/equiv_final)

# The placed netlist with one AND gate turned into an OR gate must be proved
# different: exit 1 with the verdict NOT-EQUIVALENT. No answer (exit 2), a
# crash or a proof of equality fails this test.
equiv-test: $(RESULTS)/placed.v $(NETLIST) tests/cases/equiv_fault.py
	$(call equiv_job,$<,$(EQUIV_ROOT)/equiv_test)
	python3 tests/cases/equiv_fault.py $(EQUIV_ROOT)/equiv_test/in/net.v $(EQUIV_ROOT)/equiv_test/in/faulty.v
	mv $(EQUIV_ROOT)/equiv_test/in/faulty.v $(EQUIV_ROOT)/equiv_test/in/net.v
	@cd $(EQUIV_ROOT)/equiv_test && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 1 run.log; \
	  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; then \
	    echo "equivalence test: the faulty netlist was rejected"; \
	  else \
	    echo "equivalence test: the faulty netlist was not rejected (exit $$status)"; exit 1; \
	  fi; }

comma := ,
space := $(subst x,,x x)
