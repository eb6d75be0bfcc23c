# the sign-off modes of releases 1.0 and 1.1, from their constraints at 1.2 GHz
[[mode]]
name = "func"
sdc = ["flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mds_shift.sdc"]
