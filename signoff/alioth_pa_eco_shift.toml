# the shift workload of the top after the functional ECO (signoff/alioth_pa_eco.toml)
# the bump map gives power.sources, the feed points of each pad on the M9 mesh; each slice counts with the
# power_mw of its own shift run (signoff/pa_slice_shift.toml), not of the functional run that its [[macro]]
# report names, and make writes that figure from the slice's run before this one (flow/shift_power.py)
include = ["signoff/alioth_pa.limits.toml", "flow/alioth_pa.bumps.toml", "signoff/alioth_pa.common.toml",
  "build/pa_slice/signoff/shift_power.toml"]
design = "designs/alioth_pa_eco.json"

[files]
synth = "build/alioth_pa_eco/synth.v"
def = "build/alioth_pa_eco/final.def"
gds = "build/alioth_pa_eco/final.gds"

# scan shift with random chain data, over the window in which every chain is full
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
