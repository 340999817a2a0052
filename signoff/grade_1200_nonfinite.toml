# nqg speed grade 1200 with the non-finite flags of release 1.2: the patched design description and the grade's modes
design = "design_1200_nonfinite.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/nqg_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nqg_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }
