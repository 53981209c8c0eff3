# the bump map gives power.sources, the feed points of each pad on the M9 mesh
include = ["signoff/alioth_pa.limits.toml", "flow/alioth_pa.bumps.toml", "signoff/alioth_pa.common.toml"]
design = "designs/alioth_pa.json"

[files]
synth = "build/alioth_pa/synth.v"
def = "build/alioth_pa/final.def"
gds = "build/alioth_pa/final.gds"

[power]
workload = "test=workload"
