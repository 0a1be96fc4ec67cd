# Modes of releases 1.0 to 2.1

# The functional mode at the 909 ps core period, then scan shift. Release 3.0 names its own modes.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
