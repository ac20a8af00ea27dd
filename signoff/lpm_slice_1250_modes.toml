# modes of the 1.25 GHz grade, whose shift is the 1.0 GHz line's; the
# first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
