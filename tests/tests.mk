# Tests of the nqg engine

.PHONY: unit function-checks bench

# unit benches and the model check
unit:
	tests/run_units.sh $(abspath build/unit)

# testbench, coverage and mutants on the RTL
function-checks:
	signoff run signoff/nqg.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# testbench alone
bench:
	signoff run signoff/nqg.toml --only lock,design,bench --out build/signoff-bench

# directed tests of the whole engine, on rtl/ or on the sources in DIRECTED_RTL; DIRECTED_TESTS,
# DIRECTED_PERIODS (clk periods in ns, 0.909 and 0.833 by default) and DIRECTED_ICG_MODEL
# (tb/models/icg_model.sv by default) narrow a run
DIRECTED_BUILD ?= build/directed
DIRECTED_RTL ?= rtl

.PHONY: directed
directed:
	tests/directed/run_directed.sh $(abspath $(DIRECTED_BUILD)) $(abspath $(DIRECTED_RTL))

# the locked testbench under the clock gate rules, and the planted faults that the rules must catch;
# outside CI, since the sign-off bench takes no bound checkers
.PHONY: gate-rules gate-rules-fails
gate-rules:
	tests/bench/run_gate_rules.sh

gate-rules-fails:
	tests/bench/run_gate_faults.sh

# The directed tests of the vector start, the weight rate between matrices, the ports in rst_n and
# the clock gate model, run on release 2.0's sources and clock gate model, where each must fail at
# both periods; outside CI
RELEASE_FAILS_COMMIT = 4cad103
RELEASE_FAILS_BUILD ?= build/directed-release
RELEASE_FAILS_PERIODS = 0.909 0.833
RELEASE_FAILS_TESTS = vector_keeps_epsilon vector_keeps_length vector_survives_disable vector_survives_apb_reset \
  disabled_vector_waits apb_reset_word_sweep back_to_back_weights back_to_back_large ports_shut_in_reset \
  late_port_inputs reset_drops_valid

.PHONY: directed-release-fails
directed-release-fails:
	rm -rf $(RELEASE_FAILS_BUILD)
	mkdir -p $(RELEASE_FAILS_BUILD)/sources
	git archive $(RELEASE_FAILS_COMMIT) rtl tb/models | tar -x -C $(RELEASE_FAILS_BUILD)/sources
	@sources=$(abspath $(RELEASE_FAILS_BUILD))/sources; \
	run=$(abspath $(RELEASE_FAILS_BUILD))/run; \
	DIRECTED_TESTS="$(RELEASE_FAILS_TESTS)" DIRECTED_PERIODS="$(RELEASE_FAILS_PERIODS)" \
	  DIRECTED_ICG_MODEL=$$sources/tb/models/icg_model.sv DIRECTED_SRAM_MODEL=$$sources/tb/models/sram_models.sv \
	  tests/directed/run_directed.sh $$run $$sources/rtl | tee $$run.log; \
	caught=0; \
	missed=0; \
	for test in $(RELEASE_FAILS_TESTS); do \
	  for period in $(RELEASE_FAILS_PERIODS); do \
	    log=$$run/$$test.$$(awk -v period=$$period 'BEGIN { printf "%d", period * 1000 + 0.5 }')ps.log; \
	    if grep -q "^directed: FAIL $$test at $$period ns" $$run.log; then \
	      echo "release-fails: CAUGHT $$test at $$period ns: $$(grep -m 1 -E 'ERROR|%Error' $$log)"; \
	      caught=$$((caught + 1)); \
	    elif grep -q "^directed: PASS $$test at $$period ns" $$run.log; then \
	      echo "release-fails: MISSED $$test at $$period ns, it passes on $(RELEASE_FAILS_COMMIT)"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "release-fails: MISSED $$test at $$period ns, it did not run"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "release-fails: $$caught passed, $$missed failed"; \
	[ $$missed = 0 ]
