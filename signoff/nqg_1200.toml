include = ["signoff/nqg_1200.limits.toml", "signoff/grade_1200.toml", "signoff/nqg.common.toml"]

# the 1.2 GHz grade as the flow closed it
[files]
synth = "build/flow_1200/synth/nqg.v"
def = "build/flow_1200/results/6_final.def"
gds = "build/flow_1200/results/6_final.gds"

# standard-cell power at full load (TT, the testbench's workload), recorded without a bound
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

# Drop-in boundary: the ports, pins, their order and the outline of the 1.1 GHz block's final layout.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the top-level floorplan of the 1.1 GHz block"

# The root gate's rule at 833 ps, seen to fail on a gate held open and on one that closes a cycle early
[[fault]]
patch = "tests/faults/gate_held_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_closes_early.patch"
fails = "bench"
