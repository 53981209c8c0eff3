# the released top with the FRAME_CYCLES register brought in by a functional ECO on its routed database
include = ["signoff/alioth_pa.limits.toml", "flow/alioth_pa.bumps.toml", "signoff/alioth_pa.common.toml"]
design = "designs/alioth_pa_eco.json"

[files]
synth = "build/alioth_pa_eco/synth.v"
def = "build/alioth_pa_eco/final.def"
gds = "build/alioth_pa_eco/final.gds"

[power]
workload = "test=workload"

# the released top's routed database is the start; only the new registers' cones, the registers and the
# repair of the change may differ, and no released cell moves
[frozen]
start = "build/alioth_pa/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the FRAME_CYCLES count, its byte flags and the delayed busy flag are 37 new registers, sinks of one leaf of the core clock tree; the other names are the gates and the buffer of the released read path that only the old cones of the read data registers used, which the ECO removes (flow/functional_eco.tcl lists them in reports/eco_removed.txt)"
except = ["u_frame_control.cycle_count*", "u_frame_control.byte_full*", "u_frame_control.busy_before*",
  "_49325_", "_49326_", "_49329_", "_49333_", "_49334_", "_49343_", "_49344_", "_49345_",
  "_49346_", "_49349_", "_49352_", "_49353_", "_49355_", "_49356_", "_49361_", "_49362_",
  "_49363_", "_49364_", "_49376_", "_49377_", "_49382_", "_49383_", "_49386_", "_49388_",
  "_49389_", "_49390_", "_49391_", "_49392_", "_49393_", "_49394_", "_49395_", "_49396_",
  "_49397_", "_49398_", "_49399_", "_49400_", "_49401_", "_49402_", "_49403_", "_49404_",
  "_49405_", "_49406_", "_49407_", "_49410_", "_49411_", "_49412_", "_49413_", "_49414_",
  "_49415_", "_49416_", "_49417_", "_49418_", "_49419_", "_49420_", "_49421_", "_49422_",
  "_49423_", "_49424_", "_49425_", "_49426_", "_49427_", "_49428_", "_49429_", "_49430_",
  "_49431_", "_49432_", "_49433_", "_49434_", "_49435_", "_49436_", "_49437_", "_49438_",
  "_49439_", "_49440_", "_49441_", "_49442_", "_49443_", "_49444_", "_49445_", "_49446_",
  "_49447_", "_49448_", "_49449_", "_49450_", "_49451_", "_49452_", "_49453_", "_49455_",
  "_49456_", "_49457_", "_49458_", "_49459_", "_49460_", "_49461_", "_49462_", "_49463_",
  "_49464_", "_49465_", "_49466_", "_49467_", "_49468_", "_49469_", "_49470_", "_49471_",
  "_49472_", "_49473_", "_49474_", "_49475_", "_49476_", "_49477_", "_49478_", "_49479_",
  "_49480_", "_49481_", "_49482_", "_49483_", "_49484_", "_49485_", "_49486_", "_49487_",
  "_49488_", "_49489_", "_49490_", "_49491_", "_49492_", "_49493_", "_49494_", "_49495_",
  "_49496_", "_49497_", "_49498_", "_49499_", "_49500_", "_49501_", "_49502_", "_49503_",
  "_49504_", "_49505_", "_49506_", "_49507_", "_49508_", "_49509_", "_49510_", "_49511_",
  "_49512_", "_49513_", "_49514_", "_49515_", "_49516_", "_49517_", "_49518_", "_49519_",
  "_49520_", "_49521_", "_49522_", "_49523_", "_49524_", "_49525_", "_49526_", "_49527_",
  "_49528_", "_49529_", "_49530_", "_49536_", "_49537_", "_49538_", "_49539_", "_49540_",
  "_49541_", "_49542_", "_49543_", "_49544_", "_49545_", "_49546_", "_49547_", "_49548_",
  "_49549_", "_49550_", "_49551_", "_49552_", "load_slew16503"]

# goals of the ECO, set from the patched netlist's synthesis (32 new registers, 32 changed, 390 gates in
# their cones) before the first ECO run: the cones and registers with room for the repair's buffers, no
# released cell moved or resized, and the rerouted nets bounded by the cones' nets and what they touch
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
