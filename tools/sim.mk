# SIMULATION

SIM_OUT ?= build/t
SIM_THREADS ?= 4
SIM_CLOCK_NS ?= 0.769
SIM_SEED ?= 1

SIM_RTL = rtl/dru_pkg.sv $(filter-out rtl/dru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = sim/fakeram7_64x256.v sim/fakeram7_256x32.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH = model/dru_ref_pkg.sv tb/dru_tb_pkg.sv tb/capstan_dru_tb.sv
SIM_RUNS = workload latency r1 r2 r3 r4 r5 backpressure select config errors orders turnover skew_full

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-TIMESCALEMOD

# A run passes when it exits 0 and its last line, apart from the simulator's closing report, is BENCH PASS.
define sim_judge
  last=$$(grep -v -e '^- ' -e '^%' $(1) | tail -n 1 || true); \
  if [ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $(2)"; \
  else echo "FAIL $(2) (exit $$code, see $(1))"; status=1; fi
endef

.PHONY: bench bench-bad assert-bad bench-poppy release-latency

$(SIM_OUT)/bench/Vcapstan_dru_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_OUT)
	verilator $(VERILATOR_FLAGS) --top-module capstan_dru_tb -Mdir $(SIM_OUT)/bench \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_OUT)/bench.build.log 2>&1 || \
	  { tail -n 20 $(SIM_OUT)/bench.build.log; exit 1; }

bench: $(SIM_OUT)/bench/Vcapstan_dru_tb
	@status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_OUT)/$$run.log; \
	  code=0; $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_CLOCK_NS) > $$log 2>&1 || code=$$?; \
	  $(call sim_judge,$$log,$$run); \
	  grep '^FIGURE' $$log | grep -v '^FIGURE cycles' || true; \
	done; \
	exit $$status

# Each case bench_bad_RUN.MODULE.WHAT.sed edits a copy of rtl/MODULE.sv. Run RUN of the bench built on that copy
# must then fail on a check of the bench itself (an ERROR line), not only on an assertion of the RTL.
BENCH_BAD_CASES ?= $(wildcard tests/cases/bench_bad_*.sed)

bench-bad:
	@test -n "$(BENCH_BAD_CASES)" || { echo "FAIL: no bench_bad cases in tests/cases"; exit 1; }
	@for case in $(BENCH_BAD_CASES); do \
	  name=$$(basename $$case .sed); run=$$(echo $${name#bench_bad_} | cut -d . -f 1); \
	  module=$$(echo $$name | cut -d . -f 2); copy=$(SIM_OUT)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; cp rtl/*.sv $$copy/rtl/; \
	  sed -f $$case rtl/$$module.sv > $$copy/rtl/$$module.sv; \
	  if cmp -s rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	  files="$$copy/rtl/dru_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v /dru_pkg.sv)"; \
	  verilator $(VERILATOR_FLAGS) --top-module capstan_dru_tb -Mdir $$copy/bench $$files $(SIM_MODELS) \
	    $(SIM_BENCH) > $$copy/build.log 2>&1 || { echo "FAIL $$case does not build (see $$copy/build.log)"; exit 1; }; \
	  log=$$copy/$$run.log; code=0; \
	  $$copy/bench/Vcapstan_dru_tb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_CLOCK_NS) > $$log 2>&1 || code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^%' $$log | tail -n 1 || true); \
	  if [ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "FAIL $$case passed run $$run"; exit 1; fi; \
	  if ! grep -q '^ERROR edge' $$log; then echo "FAIL $$case was not caught by the bench (see $$log)"; exit 1; fi; \
	  echo "$$case is refused by run $$run as expected:"; grep -m 3 '^ERROR edge' $$log; \
	done

# Each case assert_bad_RUN.MODULES.ASSERTION.sed edits a copy of rtl/MODULE.sv for each module of MODULES, which are
# joined by '+'. Run RUN of the bench built on the copy must then fail on that RTL assertion. The run goes on past
# the first failed assertion, because a fault can trip checks nearer its cause first. A case can also add a display
# to its copy that tells what the assertion saw, in lines that begin with the time in brackets and the assertion's
# name. The first such line is shown.
ASSERT_BAD_CASES ?= $(wildcard tests/cases/assert_bad_*.sed)

assert-bad:
	@test -n "$(ASSERT_BAD_CASES)" || { echo "FAIL: no assert_bad cases in tests/cases"; exit 1; }
	@for case in $(ASSERT_BAD_CASES); do \
	  name=$$(basename $$case .sed); run=$$(echo $${name#assert_bad_} | cut -d . -f 1); \
	  modules=$$(echo $$name | cut -d . -f 2 | tr + ' '); assertion=$$(echo $$name | cut -d . -f 3); \
	  copy=$(SIM_OUT)/$$name; rm -rf $$copy; mkdir -p $$copy/rtl; cp rtl/*.sv $$copy/rtl/; \
	  for module in $$modules; do \
	    sed -f $$case rtl/$$module.sv > $$copy/rtl/$$module.sv; \
	    if cmp -s rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$case changes nothing in $$module"; exit 1; fi; \
	  done; \
	  files="$$copy/rtl/dru_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v /dru_pkg.sv)"; \
	  verilator $(VERILATOR_FLAGS) --top-module capstan_dru_tb -Mdir $$copy/bench $$files $(SIM_MODELS) \
	    $(SIM_BENCH) > $$copy/build.log 2>&1 || { echo "FAIL $$case does not build (see $$copy/build.log)"; exit 1; }; \
	  log=$$copy/$$run.log; code=0; \
	  $$copy/bench/Vcapstan_dru_tb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_CLOCK_NS) \
	    +verilator+error+limit+1000000 > $$log 2>&1 || code=$$?; \
	  if ! grep -q "Assertion failed in .*\.$$assertion:" $$log; then \
	    echo "FAIL $$case: $$assertion did not fail in run $$run (exit $$code, see $$log)"; exit 1; fi; \
	  echo "$$case fails $$assertion in run $$run as expected:"; \
	  grep -m 1 "Assertion failed in .*\.$$assertion:" $$log; \
	  grep -m 1 "^\[[0-9]*\] $$assertion: " $$log || true; \
	  echo "first failed assertion of the run:"; grep -m 1 'Assertion failed' $$log; \
	done

$(SIM_OUT)/bench.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_OUT)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

# Poppy runs four-state, so outputs that are unknown after reset show up here and not in the two-state runs.
bench-poppy: $(SIM_OUT)/bench.f
	@status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_OUT)/poppy_$$run.log; \
	  code=0; poppy sim -f $(SIM_OUT)/bench.f --top capstan_dru_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_CLOCK_NS) > $$log 2>&1 || code=$$?; \
	  $(call sim_judge,$$log,$$run); \
	  grep '^FIGURE' $$log | grep -v '^FIGURE cycles' || true; \
	done; \
	exit $$status

$(SIM_OUT)/release/Vrelease_latency_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tests/release_latency_tb.sv tools/sim.mk
	@mkdir -p $(SIM_OUT)
	verilator $(VERILATOR_FLAGS) --top-module release_latency_tb -Mdir $(SIM_OUT)/release \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tests/release_latency_tb.sv > $(SIM_OUT)/release.build.log 2>&1 || \
	  { tail -n 20 $(SIM_OUT)/release.build.log; exit 1; }

release-latency: $(SIM_OUT)/release/Vrelease_latency_tb
	@log=$(SIM_OUT)/release_latency.log; \
	code=0; $< +test=r2 +seed=$(SIM_SEED) +period_ns=$(SIM_CLOCK_NS) > $$log 2>&1 || code=$$?; \
	grep '^RELEASE' $$log || true; \
	if [ "$$code" -eq 0 ] && grep -q '^RELEASE LATENCY PASS' $$log; then echo "PASS release-latency"; \
	else echo "FAIL release-latency (exit $$code, see $$log)"; exit 1; fi
