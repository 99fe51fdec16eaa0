# the modes of the 160 MHz grade: the same SDC files, with clk_core's period and the bound on the crossings and the
# asynchronous reset inputs as the grade's mode variables
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]
vars = { CORE_PERIOD_NS = "6.25", CORE_BOUND_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]
