Flow at six slots with inferred clock gates
===========================================

SLOTS moved to 6, and synthesis now gates the clock of every group of four or
more enabled flops without reset (``clockgate`` with ``ICGx1_ASAP7_75t_R``),
their test enables joined to ``scan_en`` at the floorplan. The whole flow ran
from the new RTL: ``make flow-place flow-groute flow-ir``.

The tools reported::

   79018 1.54E+04 cells
   scan swap: 15715 flops replaced by SDFH
   floorplan: core 191.268 x 159.300 um, utilization 53.04%
   place: worst slack 13.9 ps, tns 0.0 ps
   report: 3_place_820 at 1219.5 ps: worst slack 16.6 ps, tns 0.0 ps, hold 10.7 ps
   report: 3_place_850 at 1176.5 ps: worst slack -26.4 ps, tns -845.5 ps, hold 10.7 ps
   groute: worst slack -12.2 ps, tns -97.4 ps
   irdrop: VDD worst_drop_mv 16.08 drop_pct 2.30
   irdrop: VSS worst_drop_mv 16.80 drop_pct 2.40

Diagnosis
---------

The placement meets 820 MHz with ideal clocks, and 82 of 49,024 endpoints have
less than 43 ps of slack. At 850 MHz the worst paths are the start address
adder of the generators (``u_extent.m2_start[0][35]_reg`` to
``next_start[31]_reg``, a ripple of MAJ cells 40 cells long) and the read
crossbar's head registers (``u_xbar_rd.head_target``, ``head_word``,
``head_slot``). The global-route estimate costs another 29 ps. The grid drop
rose from 1.6% to 2.4%, because the smaller die carries 20 VDD and 12 VSS
bumps for the same macro power, and stays under the specification's 3%. No
SLVT cell was needed.

The landing part of the flow took 3.5 minutes of synthesis, 2 of floorplan and
grid, and 10.5 of timing-driven global placement on 8 threads. The review map
of M6 shows no overflow on any layer.

======================  ===========  ===========
Figure                  8 slots      6 slots
======================  ===========  ===========
Cells after synthesis   132,130      79,018
Scan flops              21,766       15,715
Core (um)               229.1x190.9  191.3x159.3
WNS at 820 MHz (ps)     +12.4        +16.6
WNS at 850 MHz (ps)     -30.6        -26.4
Overflow                0            0
Worst drop              1.65%        2.40%
======================  ===========  ===========

The 8-slot figures are from the second repair pass of run 003. Clock tree,
fast-corner hold and extraction were not run.
