include = ["signoff/nqg_1200.limits.toml", "signoff/grade_1200.toml", "signoff/nqg.common.toml",
  "signoff/nqg_1200-eco.frozen.toml"]

# the 1.2 GHz grade after leakage recovery: Vt swaps in place and downsizing by activity on its closed
# database
[files]
synth = "build/flow_1200/synth/nqg.v"
def = "build/eco_1200/results/6_final.def"
gds = "build/eco_1200/results/6_final.gds"

# Standard-cell power at full load (TT, the testbench's workload) at least 15% below release 1.2's
# 29.4 mW, rounded down
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.9

# hand-off views, committed and held equal to the ones built from this database
[[rebuilt]]
committed = "views/1200/nqg.lef"
built = "build/views_1200/nqg.lef"

[[rebuilt]]
committed = "views/1200/nqg_ss.lib"
built = "build/views_1200/nqg_ss.lib"

[[rebuilt]]
committed = "views/1200/nqg_ff.lib"
built = "build/views_1200/nqg_ff.lib"

[[rebuilt]]
committed = "views/1200/nqg.sdc"
built = "build/views_1200/nqg.sdc"
