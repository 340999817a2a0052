include = ["signoff/nqg.limits.toml", "signoff/grade_1100.toml", "signoff/nqg.common.toml"]

# the block after leakage recovery: Vt swaps in place on the closed database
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

# A Vt swap changes the implant layers alone, so everything else stays as the block was closed.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
  "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "leakage recovery swaps the Vt flavour of cells in place"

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
