# the top is timed, simulated and traced flat over its four slices, which takes several times a
# block's time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/alioth_pa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alioth_pa.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alioth_pa.capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the hardened slice; its LEF, GDS and Liberty views come from the slice's own layout
[[macro]]
name = "pa_slice"
lef = "build/pa_slice/views/routed/pa_slice.lef"
gds = "build/pa_slice/final.gds"
lib = { slow = "build/pa_slice/views/routed/pa_slice_slow.lib", typical = "build/pa_slice/views/routed/pa_slice_typical.lib", fast = "build/pa_slice/views/routed/pa_slice_fast.lib" }
report = "build/pa_slice/signoff/full/report.json"

# the scan inputs carry nothing in the functional mode, where scan_en at 0 leaves the SI pins behind them
# untimed; they take the 500 ps of the stream inputs there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

# every functional port in the test modes, against the phase of the registers behind it
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched, with lockup latches between the slices, after the first placement. The stitching feeds the slices' scan inputs, which the synthesized netlist ties low, from the top's chains and the latches. The slice's own equivalence and RTL proofs, with scan_en at 0, show that these inputs reach none of its registers and no output but scan_out (run slice_route_4), so they are held low here as in the synthesized netlist"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts start on 16-byte beats and hold at most 16 of them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one shift phase to the next"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.core_ack"]
modes = ["func"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_write", "u_register_bridge.request_address", "u_register_bridge.request_data"]
modes = ["func"]
reason = "loaded before the request rises and held until its acknowledge has returned, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_data"]
modes = ["func"]
reason = "loaded before the acknowledge rises and taken on the register side only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the resets as data on phase 0"
