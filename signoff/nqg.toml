include = ["signoff/nqg.limits.toml", "signoff/grade_1100.toml", "signoff/nqg.common.toml"]

# the routed block as the flow closed it
[files]
synth = "build/flow/synth/nqg.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# standard-cell power at full load (TT, the testbench's workload), recorded without a bound
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

# The root gate's rule, seen to fail on a gate held open and on one that closes a cycle early
[[fault]]
patch = "tests/faults/gate_held_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_closes_early.patch"
fails = "bench"
