include = ["signoff/pa_slice.limits.toml", "signoff/pa_slice.common.toml"]

[power]
workload = "test=latency,slice=all"
