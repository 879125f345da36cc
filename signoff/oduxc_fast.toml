# Speed grade at 1.1 GHz: core_clk at 909.091 ps, the same RTL, floorplan and scripts
include = ["signoff/oduxc_fast.limits.toml", "signoff/oduxc.sources.toml", "signoff/oduxc.block.toml"]
design = "design_fast.json"
# The timing audit in shift mode at SS ran past 60 minutes in signoff-8 and
# signoff-9, and the one in func mode took 55 minutes alone.
patience = 6

[files]
synth = "build/fast/synth/oduxc.v"
def = "build/fast/final/oduxc.def"
gds = "build/fast/final/oduxc.gds"

[[mode]]
name = "func"
sdc = ["constraints/oduxc_func.sdc"]
vars = { CORE_PERIOD = "909.091" }

[[mode]]
name = "shift"
sdc = ["constraints/oduxc_shift.sdc"]
vars = { CORE_PERIOD = "909.091" }

# Hand-off views: the abstract and the timing models committed under views/fast/
# (make views GRADE=fast) equal those of the layout just built
[[rebuilt]]
committed = "views/fast/oduxc.lef"
built = "build/fast/final/oduxc.lef"

[[rebuilt]]
committed = "views/fast/oduxc.func_slow.lib"
built = "build/fast/final/oduxc.func_slow.lib"

[[rebuilt]]
committed = "views/fast/oduxc.func_fast.lib"
built = "build/fast/final/oduxc.func_fast.lib"

[[rebuilt]]
committed = "views/fast/oduxc.shift_slow.lib"
built = "build/fast/final/oduxc.shift_slow.lib"

[[rebuilt]]
committed = "views/fast/oduxc.shift_fast.lib"
built = "build/fast/final/oduxc.shift_fast.lib"
