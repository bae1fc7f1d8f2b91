# the modes of releases 1.0 to 1.3, at 1.175 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
