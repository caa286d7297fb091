TOP = bp_slice
include flow/outline.mk

include flow/flow.mk
include flow/eco.mk
include tools/equiv.mk
-include scripts/checks.mk
include scripts/accum_proof.mk
include scripts/lockstep.mk
include scripts/spares.mk
include scripts/power.mk
-include scripts/outline_checks.mk
include scripts/gap.mk
include scripts/pictures.mk

.DEFAULT_GOAL := all
.PHONY: all test model-test check-cases function xbar-unit reset-in-packet dense-run test-dense-run early check-placed test-check-placed check-spares-placed signoff

# the views take sign-off's extraction and activity, so make signoff writes them
all: gds

# the test command of CI
test:
	bash scripts/ci.sh

model-test:
	python3 tests/model/test_model.py

# the committed cases equal what the model generates now
check-cases:
	python3 tests/cases/gen_cases.py > build/check_cases.log
	git diff --exit-code --stat -- tests/cases

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# crossbar alone, through a conflict and two cycles of loader priority
XBAR_UNIT = build/xbar_unit
XBAR_UNIT_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	rtl/bp_clock_gate.sv rtl/bp_row_bank.sv rtl/bp_xbar.sv tb/models/fakeram_256x64.sv tb/xbar_tb.sv

xbar-unit:
	@mkdir -p $(XBAR_UNIT)
	@for file in $(XBAR_UNIT_FILES); do \
		[ -f $$file ] || { echo "xbar-unit: missing $$file" >&2; exit 1; }; echo $$file; \
	done > $(XBAR_UNIT)/files.f
	@list=$(XBAR_UNIT)/files.f; top=xbar_tb; plusargs=; \
	timeout 300 $(SIMULATE) > $(XBAR_UNIT)/xbar_tb.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(XBAR_UNIT)/xbar_tb.log; then \
		grep -e '^step' -e '^words' -e '^BENCH' $(XBAR_UNIT)/xbar_tb.log; \
	else \
		cat $(XBAR_UNIT)/xbar_tb.log; \
		[ $$status -ne 124 ] || echo "xbar-unit: timed out after 300 s"; \
		echo "xbar-unit: FAIL, simulator exit $$status ($(XBAR_UNIT)/xbar_tb.log)"; exit 1; \
	fi

# the case of resets inside packets alone, which the bench's reset_compute run
# plays after its own case
RESET_IN_PACKET = build/reset_in_packet
BENCH_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
	$(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

reset-in-packet:
	@mkdir -p $(RESET_IN_PACKET)
	@for file in $(BENCH_FILES); do \
		[ -f $$file ] || { echo "reset-in-packet: missing $$file" >&2; exit 1; }; echo $$file; \
	done > $(RESET_IN_PACKET)/files.f
	@list=$(RESET_IN_PACKET)/files.f; top=bp_slice_tb; plusargs=+test=reset_in_packet; \
	timeout 300 $(SIMULATE) > $(RESET_IN_PACKET)/bench.log 2>&1; status=$$?; \
	grep -e '^event' -e 'errors in run' -e '^BENCH' $(RESET_IN_PACKET)/bench.log | head -8; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(RESET_IN_PACKET)/bench.log; then \
		echo "reset-in-packet: PASS"; \
	else \
		[ $$status -ne 124 ] || echo "reset-in-packet: timed out after 300 s"; \
		echo "reset-in-packet: FAIL, simulator exit $$status ($(RESET_IN_PACKET)/bench.log)"; exit 1; \
	fi

# the workload run on the dense case, which must pass with no stall and no held beat
CLK_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
DENSE_RUN = build/dense_run
DENSE_CASES ?= tests/cases/dense
DENSE_RUN_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	tb/tb_ahb_manager.sv tb/tb_projection_source.sv tb/tb_voxel_sink.sv tb/tb_port_rules.sv \
	tb/bp_slice_tb.sv tb/dense_probe_tb.sv

dense-run:
	@mkdir -p $(DENSE_RUN)
	@for file in $(DENSE_RUN_FILES); do \
		[ -f $$file ] || { echo "dense-run: missing $$file" >&2; exit 1; }; echo $$file; \
	done > $(DENSE_RUN)/files.f
	@list=$(DENSE_RUN)/files.f; top=dense_probe_tb; plusargs="+test=workload +cases=$(DENSE_CASES) +period_ns=$(CLK_PERIOD_NS)"; \
	timeout 300 $(SIMULATE) > $(DENSE_RUN)/dense.log 2>&1; status=$$?; \
	grep -e '^FIGURE' -e '^BENCH' -e '^walk' -e '^stall' $(DENSE_RUN)/dense.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(DENSE_RUN)/dense.log \
		&& grep -q '^stall cycles 0, held beat cycles 0$$' $(DENSE_RUN)/dense.log; then \
		echo "dense-run: $(DENSE_CASES) passes with no stall and no held beat"; \
	else \
		[ $$status -ne 124 ] || echo "dense-run: timed out after 300 s"; \
		echo "dense-run: FAIL, simulator exit $$status ($(DENSE_RUN)/dense.log)"; exit 1; \
	fi

# the workload case stalls on loader priority and holds beats, so the check must fail on it
test-dense-run:
	@if $(MAKE) --no-print-directory dense-run DENSE_CASES=tests/cases DENSE_RUN=build/dense_run_bad \
		> build/dense_run_bad.log 2>&1; then \
		cat build/dense_run_bad.log; echo "dense-run passed on the workload case"; exit 1; \
	elif grep -q '^BENCH PASS' build/dense_run_bad.log && grep -q '^stall cycles [1-9]' build/dense_run_bad.log; then \
		grep '^stall' build/dense_run_bad.log; echo "dense-run fails on the workload case as expected"; \
	else \
		cat build/dense_run_bad.log; echo "dense-run failed on the workload case for another reason"; exit 1; \
	fi

# the command empties its folder first, so each outline and variant has its own
early: $(BUILD)/3_place.def
	$(PINNED) signoff run $(CONFIG) --early $(BUILD)/3_place.def --out $(EARLY_RUN)

check-placed: $(BUILD)/3_place.def
	CHECK_DESIGN=$(BUILD)/3_place.def openroad -exit -no_init -no_splash scripts/check_placed.tcl \
		> $(BUILD)/check_placed.log 2>&1 || (grep -v '^\[INFO' $(BUILD)/check_placed.log | tail -20; exit 1)
	@tail -1 $(BUILD)/check_placed.log

# the placed check must fail on constraints without port budgets
test-check-placed: $(BUILD)/3_place.def
	@CHECK_SDC=tests/cases/placed_bad/clocks_only.sdc CHECK_DESIGN=$(BUILD)/3_place.def openroad -exit -no_init -no_splash \
		scripts/check_placed.tcl > $(BUILD)/check_placed_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'FAIL unconstrained endpoints' $(BUILD)/check_placed_bad.log \
		&& grep -q 'match nothing' $(BUILD)/check_placed_bad.log; then echo "placed check fails on the bad constraints as expected"; \
	else echo "placed check did not fail as expected (exit $$status)"; exit 1; fi

# the spare check and its bad layouts on the placed layout, which CI reaches
check-spares-placed: $(BUILD)/3_place.def
	@$(MAKE) --no-print-directory check-spares test-check-spares CHECK_DESIGN=$(BUILD)/3_place.def

# the views take sign-off's extraction and activity, so they are written after
# its run, and the metal-only ECO rehearsal follows on the release
signoff: gds
	SIGNOFF_CONFIG_NAME=$(CONFIG_NAME) SIGNOFF_BUILD=$(BUILD) SIGNOFF_OUTLINE=$(OUTLINE) bash scripts/signoff.sh $(SIGNOFF_ARGS)
