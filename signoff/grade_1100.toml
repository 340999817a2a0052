# nqg speed grade 1100: design description and modes, with the core period in ps for the constraints
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/nqg_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nqg_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }
