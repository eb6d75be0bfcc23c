# the sign-off modes of the 1.2 GHz grade, from its constraints
[[mode]]
name = "func"
sdc = ["flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mds_shift.sdc"]
