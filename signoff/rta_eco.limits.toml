# rta_eco: the ECO revision is held to the base revision's limits

include = "signoff/rta.limits.toml"
