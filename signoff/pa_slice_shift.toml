include = ["signoff/pa_slice.limits.toml", "signoff/pa_slice.common.toml"]

# scan shift with random chain data, over the window in which every chain is full
[power]
mode = "shift"
workload = "test=shift,slice=all"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
