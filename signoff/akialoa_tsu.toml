# the 1.0 GHz grade, with the specification's limits
include = "signoff/akialoa_tsu.common.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
