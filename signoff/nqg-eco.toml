include = ["signoff/nqg.limits.toml", "signoff/grade_1100.toml", "signoff/nqg.common.toml",
  "signoff/nqg-eco.frozen.toml"]

# the block after leakage recovery: Vt swaps in place and downsizing by activity on the closed database
[files]
synth = "build/flow/synth/nqg.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# Standard-cell power at full load (TT, the testbench's workload) at least 15% below release 1.2's
# 26.9 mW, rounded down
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.8

# hand-off views, committed and held equal to the ones built from this database
[[rebuilt]]
committed = "views/nqg.lef"
built = "build/views/nqg.lef"

[[rebuilt]]
committed = "views/nqg_ss.lib"
built = "build/views/nqg_ss.lib"

[[rebuilt]]
committed = "views/nqg_ff.lib"
built = "build/views/nqg_ff.lib"

[[rebuilt]]
committed = "views/nqg.sdc"
built = "build/views/nqg.sdc"
