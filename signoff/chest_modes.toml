# the modes of the 140 MHz part; the grade's mode variables of the functional SDC, as its defaults
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]
vars = { CORE_PERIOD_NS = "7.142", CORE_BOUND_NS = "7.0" }

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]
