Top floorplan, memory placement
===============================

The top was taken past its clock tree for the first time with the functional constraints that time the
slices' stream ports from the core clock (*Top clock tree, stream port reference*). Global routing then
showed that the floorplan could not be routed, and three arrangements of the six SRAMs were tried, each
from the floorplan through global routing (``make alioth_pa-global_route``), the second also through
detailed routing. The slice was the routed one of *Slice route, fourth run*. Slack is the flow's own, on
global-route estimates after repair, at SS for setup and the worse of SS and FF for hold.

Arrangements
------------

A. The arrangement of *Top placement on the routed slice*: a strip of 47.52 um, the four tile-state banks
   upright beside the centre with their pins toward it, and the two staging macros lying at the centre of
   the south edge with their pins up.

B. Every memory lying along the south edge with its pins up, the staging macros at the centre and two
   banks on each side, in a strip of 56.16 um. Each origin was moved onto the tracks so that the pins lie
   on M5 tracks in x and on an M4 track in y.

C. Every memory upright at the two ends of the strip with its pins toward the centre. At each end a
   staging macro stands against the die's edge, then a channel of 15 um, then a column of two stacked
   banks. The strip is 92.88 um, so that a staging macro (84 um) stands in it, and the register, test
   and scan ports move to the west edge above the strip, beside slice 0.

Results
-------

B was run twice, before and after the port buffers and the ``scan_mode`` repair listed below; detailed
routing was run on the second.

=====================================  ================  ================  ================  ================
Figure                                 A                 B, first          B, second         C
=====================================  ================  ================  ================  ================
die                                    381.8 x 194.1 um  381.8 x 202.8 um  381.8 x 202.8 um  381.8 x 239.5 um
global route overflow, first pass      106,419           1,425             1,809             1
largest share of a gcell's tracks      895%              133%              n/a               n/a
setup WNS after the tree's repair      -37.5 ps          0.0 ps            -112.9 ps         +33.6 ps
setup WNS after global-route repair    not reached       -35.2 ps          -46.9 ps          +49.2 ps
hold WNS after global-route repair     not reached       +0.4 ps           +2.6 ps           +5.4 ps
cells after global-route repair        not reached       56,665            57,324            52,435
slew misses after global routing       not reached       23                0                 0
router violations, detailed routing    not reached       not run           6,534             see below
=====================================  ================  ================  ================  ================

In A the overflow was horizontal, at x 40 to 100 um and 280 to 340 um, where the upright banks (42 um of a
47.52 um strip) leave M2 and M4 closed across nearly the whole strip, and the traffic between the ends and
the centre had M6 alone. The router counted 1,802 tracks across the region between the bank columns for
2,613 nets.

In the second run of B the router first found no access point for the memories' pins (DRT-0073, 1,090 pins) while the
origins were off the tracks. With the origins on the tracks it ended with 6,534 violations, 1,294 of them
shorts and 839 spacing faults on M4. 2,178 lay along y = 16.97 um, the memories' pin edge: a pin there
is reached only by a via from M5, whose M4 enclosure comes within the spacing of the memory's own M4
supply straps 24 nm away. The rest lay at x 160 to 200 um and y 20 to 50 um, where global routing was
fullest. Extraction refused the database (1,341 shorted nets), so nothing after detailed routing could
run. The second run of B also had the port buffers of the inputs that reach a slice and the strip placed beside their pins
on the north edge, which legalization moved into the strip, so that ``vtx0_valid`` ran down to the strip
and back up to its slice and missed setup by 33.6 ps.

C is the floorplan now in ``flow/plan.py``. Its memories stand as the kit's SRAM views expect, with their
pins on a vertical edge that M4 tracks reach from the side, and the middle of the strip is free of macros
on M2 and M4. The strip's planned utilization falls from 51.9% to 22.0%.

Other changes in these runs
---------------------------

* Global placement keeps wire alone only on the stream ports of the north edge. An input of another edge
  that reaches the slices, such as ``scan_mode`` and ``rst_n``, now gets a buffer and a tree; in A,
  ``scan_mode`` reached the four slices and the clock multiplexers unbuffered, with a slew of 680 ps at
  ``u_slice3/scan_mode`` against 320.
* The clock stage gives every switching input a buffer beside its pin where the port buffering left none,
  and buffers a stream input's loads in the strip apart from its wire to the slice.
* ``scan_mode`` is freed from its case analysis for the design repair alone, which otherwise leaves a
  constant net as it is.
