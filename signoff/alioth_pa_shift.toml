# the bump map gives power.sources, the feed points of each pad on the M9 mesh
include = ["signoff/alioth_pa.limits.toml", "flow/alioth_pa.bumps.toml", "signoff/alioth_pa.common.toml"]

# scan shift with random chain data, over the window in which every chain is full
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# each slice counts with the power_mw of its own shift run (signoff/pa_slice_shift.toml, made by
# make signoff-shift-pa_slice), not of the functional run that its [[macro]] report names. Set it again
# whenever that run changes.
macro_mw.pa_slice = 21.65
