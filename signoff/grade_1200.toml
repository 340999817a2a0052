# nqg speed grade 1200: design description and modes, with the core period in ps for the constraints
design = "design_1200.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/nqg_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nqg_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }
