# the two-port block, its three-port derivative with DESIGN=meerane_bse_p3, or
# its speed grade with DESIGN=meerane_bse_1g2
DESIGN ?= meerane_bse
# The speed grade sets its own sources, file list and flow copy here; for the
# other configurations it sets nothing.
include grade/grade.mk
FLOW_MAKE ?= flow/flow.mk
PORTS := $(if $(filter meerane_bse_p3,$(DESIGN)),3,2)
DESIGN_JSON := $(if $(filter meerane_bse,$(DESIGN)),design.json,designs/$(DESIGN).json)
# the three-port top holds the two-port one as u_bse
BLOCK_SCOPE := $(if $(filter meerane_bse,$(DESIGN)),,u_bse.)
CONFIG := signoff/$(DESIGN).toml

BUILD_DIR ?= build/$(DESIGN)
RESULTS = $(BUILD_DIR)
SYNTH_DIR := $(BUILD_DIR)/synth
SIM_DIR := $(BUILD_DIR)/sim
NETLIST = $(BUILD_DIR)/synth.v
SDC_FILE ?= constraints/$(DESIGN).func.sdc

RTL := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := $(wildcard rtl/models/*.sv)
CELL_MODELS := $(wildcard tb/cells/*.sv)
BENCH := tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
BENCH_TOP := meerane_bse_tb
TESTS ?= $(shell python3 -c 'import json; print(*(run.split("=", 1)[1] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
PERIOD_ARG := +period_ns=0.889

.PHONY: all synth lint lint-rtl sim sim-verilator sim-four-state signoff-front early equiv equiv-final equiv-test \
  check-accumulators check-accumulators-placed check-accumulators-final \
  check-accumulators-faults ci clean

all: synth

.DELETE_ON_ERROR:

include tools/tools.mk
include tools/grade_units.mk
-include $(FLOW_MAKE)
-include tests/checks.mk
include eco/eco.mk
include eco/metal_rev1.mk
include tools/metal_rev1.mk

synth: $(NETLIST)

lint: lint-rtl
	verilator --lint-only --top-module $(DESIGN) $(RTL) $(MACRO_MODELS) $(CELL_MODELS)

# testbench in both simulators
sim: sim-verilator sim-four-state

# top and port count of the design, as NAME=VALUE
BENCH_DEFINES := $(shell python3 -c 'import json; print(*(f"{name}={value}" for name, value in json.load(open("$(DESIGN_JSON)"))["bench"]["defines"].items()))')

sim-verilator: $(RTL) $(MACRO_MODELS) $(BENCH) $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator \
	  $(addprefix -D,$(BENCH_DEFINES)) -o bench $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1)
	@for test in $(TESTS); do \
	  log=$(SIM_DIR)/verilator/$$test.log; \
	  $(SIM_DIR)/verilator/bench +test=$$test $(PERIOD_ARG) > $$log 2>&1; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && echo "$$test: BENCH PASS" \
	    || { tail -n 20 $$log; echo "$$test: BENCH FAIL"; exit 1; }; \
	done

# sign-off
signoff-front:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-front/$(DESIGN)

early: $(RESULTS)/placed.def
	signoff run $(CONFIG) --early $(RESULTS)/placed.def

$(RESULTS)/placed.v: $(RESULTS)/placed.def
	LOAD_DB=$(RESULTS)/place.odb VERILOG=$@ $(PNR) scripts/write_verilog.tcl > $(BUILD_DIR)/write_verilog.log 2>&1 \
	  || (tail -n 30 $(BUILD_DIR)/write_verilog.log; exit 1)

# accumulator structure
ACCUMULATOR_ARGS := --ports $(PORTS) --top $(DESIGN) $(if $(BLOCK_SCOPE),--scope $(BLOCK_SCOPE))

check-accumulators: $(NETLIST)
	python3 scripts/check_accumulators.py $(ACCUMULATOR_ARGS) $(NETLIST)

check-accumulators-placed: $(RESULTS)/placed.v
	python3 scripts/check_accumulators.py $(ACCUMULATOR_ARGS) $(RESULTS)/placed.v

check-accumulators-final: $(RESULTS)/final.v
	python3 scripts/check_accumulators.py $(ACCUMULATOR_ARGS) $(RESULTS)/final.v

# the same check on netlists with planted faults, each of which must fail
check-accumulators-faults: $(NETLIST)
	python3 tests/cases/accumulator_faults.py $(NETLIST) $(BUILD_DIR)/accumulator_faults

CI_STEPS := signoff-front synth place equiv equiv-test early check-floorplan check-accumulators check-accumulators-placed \
  check-accumulators-faults checks checks-test
DERIVATIVE_CI_STEPS := signoff-front synth place equiv early check-floorplan check-accumulators check-accumulators-placed
# the ECO's patch applied, with its lock, design and bench
ECO_CI_STEPS := eco-front
# the speed grade: its file list, lock, design and bench, its synthesis and
# placement, and the spares and scan_out drivers of the placed layout
GRADE_CI_STEPS := grade-files grade-files-test grade-front synth place grade-utilization grade-utilization-test equiv early \
  check-floorplan check-accumulators check-accumulators-placed grade-spares grade-spares-test grade-scan-out \
  grade-scan-out-test
# The speed grade is laid out at 7 threads in CI, as for its release, so that
# its metal revision finds release 1.7's final layout.
GRADE_CI_VARIABLES := SPARE_STAGES=placed SPARE_TEST_STAGE=placed SCAN_OUT_NETLIST=build/meerane_bse_1g2/placed.v THREADS=7
# the speed grade's metal revision: its patches with their lock, design and
# bench, the mask list's cases, the start rebuilt to its final layout and
# checked, the change list, the revision's stage and its spare check
M1_CI_STEPS := m1-front mask-list-test m1-start m1-start-test m1-change-list m1-layout m1-spares m1-spares-test

# make stops at the first step that fails, so reaching the end means all passed
# The layout variables are exported, so the derivative's steps get their own
# folder names from its design on the command line, not from the environment.
ci: $(CI_STEPS)
	$(MAKE) --no-print-directory DESIGN=meerane_bse_p3 $(DERIVATIVE_CI_STEPS)
	$(MAKE) --no-print-directory $(ECO_CI_STEPS)
	$(MAKE) --no-print-directory DESIGN=meerane_bse_1g2 $(GRADE_CI_VARIABLES) $(GRADE_CI_STEPS)
	$(MAKE) --no-print-directory THREADS=7 $(M1_CI_STEPS)
	@echo "$(words $(CI_STEPS) $(DERIVATIVE_CI_STEPS) $(ECO_CI_STEPS) $(GRADE_CI_STEPS) $(M1_CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/$(DESIGN) build/signoff-front/$(DESIGN) build/signoff/$(DESIGN)
