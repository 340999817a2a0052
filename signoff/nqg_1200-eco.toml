include = ["signoff/nqg_1200.limits.toml", "signoff/grade_1200.toml", "signoff/nqg.common.toml"]

# the 1.2 GHz grade after leakage recovery: Vt swaps in place on its closed database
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

# A Vt swap changes the implant layers alone, so everything else stays as the grade was closed.
[frozen]
start = "build/flow_1200/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
  "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "leakage recovery swaps the Vt flavour of cells in place"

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
