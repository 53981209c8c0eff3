Slice clock tree, first runs
============================

The clock tree stage of ``pa_slice`` (``make pa_slice-clock_tree``) was run three times on the same
detailed placement, timed at SS and FF on placement estimates, with clock wires estimated as M5. The runs
decided the macro branch buffer, the cells that hold repair may use and the port buffers.

Results
-------

========================================  ===============  ===============  ===============
Figure                                    Run A            Run B            Run C
========================================  ===============  ===============  ===============
macro branch buffer                       BUFx4f           BUFx12f          BUFx12f
hold repair cells                         buffers          delay cells      delay cells
port buffers                              none             none             441
register clock arrival at SS              185 to 242 ps    187 to 247 ps    180 to 243 ps
macro clock arrival at SS                 190 to 236 ps    139 to 184 ps    137 to 183 ps
hold ends failing before repair, SS / FF  229 / 306        229 / 306        225 / 248
worst hold before repair, SS / FF         -66.7 / -46.8    -66.7 / -46.8    -53.5 / -43.4
cells added by hold repair                2,046            1,089            910
cell area after repair                    1,800 um2        1,712 um2        1,719 um2
setup WNS at SS after repair              +32.4 ps         +33.4 ps         +32.0 ps
hold WNS at FF after repair               +12.0 ps         +10.0 ps         +10.0 ps
========================================  ===============  ===============  ===============

Arrivals run from the earliest early to the latest late arrival, derates included. The hold margin was
15 ps in run A and 10 ps after it.

Diagnosis
---------

In run A the six SRAMs were hung on the first net behind the tree's root buffer through a BUFx4f for each
row, but they were clocked no earlier than the registers. The buffer drove the two 25 fF clock pins of its
row in 143 ps with a 212 ps edge, which used up the whole head start of the early branch. A BUFx12f drives
them in about 35 ps, and the macros then lead the registers by about 60 ps at SS.

Almost every hold end that failed was a port register behind an input with no logic, 192 bits of
``vertex_data`` and 24 of ``index_word`` among them. The input's minimum delay of 0 counts from the
reference register's early arrival, the capturing register takes its late arrival, and no common path is
credited between the two. On the worst path the reference arrived at 196 ps and the capture at 243 ps,
which with 15 ps of library hold time and 8 ps of uncertainty left -51 ps. This is the budget that sign-off
applies, so those inputs need their delay. No SRAM input failed hold, because the early branch gives every
write path about 60 ps of clock in hand.

Buffers alone took 2,046 cells for this. The kit's HB delay cells give about three times a BUFx2's delay
for 1.4 times its area, and freeing them for hold repair alone halved the count.

Fix
---

The macro branch buffer is BUFx12f, and hold repair may use the HB cells. Run C added a buffer at every
switching port, which sign-off's electrical check asks for, and these buffers also carry part of the input
hold delay.

Not checked
-----------

These figures rest on placement estimates. After routing, sign-off read a mean register arrival of about
204 ps at SS (see *Slice route, first run*).
