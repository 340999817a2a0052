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

# directed tests of the whole engine, on rtl/ or on the sources in DIRECTED_RTL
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
