# the bump map gives power.sources, the feed points of each pad on the M9 mesh
include = ["signoff/alioth_pa.limits.toml", "flow/alioth_pa.bumps.toml", "signoff/alioth_pa.common.toml"]

[power]
workload = "test=workload"
