include = ["signoff/oduxc.limits.toml", "signoff/oduxc.sources.toml", "signoff/oduxc.block.toml"]
design = "design.json"
# The timing audit in shift mode at SS ran past 60 minutes in signoff-8 and
# signoff-9, and the one in func mode took 55 minutes alone.
patience = 6

[files]
synth = "build/synth/oduxc.v"
def = "build/final/oduxc.def"
gds = "build/final/oduxc.gds"

[[mode]]
name = "func"
sdc = ["constraints/oduxc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oduxc_shift.sdc"]

# Hand-off views: the abstract and the timing models committed under views/
# (make views) equal those of the layout just built
[[rebuilt]]
committed = "views/oduxc.lef"
built = "build/final/oduxc.lef"

[[rebuilt]]
committed = "views/oduxc.func_slow.lib"
built = "build/final/oduxc.func_slow.lib"

[[rebuilt]]
committed = "views/oduxc.func_fast.lib"
built = "build/final/oduxc.func_fast.lib"

[[rebuilt]]
committed = "views/oduxc.shift_slow.lib"
built = "build/final/oduxc.shift_slow.lib"

[[rebuilt]]
committed = "views/oduxc.shift_fast.lib"
built = "build/final/oduxc.shift_fast.lib"
