First placement and timing repair
=================================

The flow ran from the first full netlist through timing-driven global
placement, scan chain stitching, ``repair_design``, detailed placement and one
``repair_timing`` pass with no setup margin, at the slow corner with the
derates, the 35 ps setup uncertainty and ideal clocks. The flow SDC sets the
period to 1219.5 ps, and the 850 MHz figures come from the same database read
with a period of 1176.5 ps.

The repair stopped short of zero::

      0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -286.624 | -77859.2 | -16904.6 | 130 | u_xbar_rd.ready\[0\]_reg/D
   final | 11 | 495 | 26 | 1 | 10 | +0.0% |  -74.799 |  -9248.6 |  -1416.1 |  42 | u_xbar_rd.count\[11\]_reg/D
   place: worst slack -78.6 ps, tns -1602.0 ps

The placement density map showed the macros, the emptier pin channels under
their soft blockages and the logic spread over the whole core, east of the
caches too.

Diagnosis
---------

Every one of the 40 worst endpoints lies in the read crossbar's queue
accounting (``u_xbar_rd.entry_valid``, ``count``, ``read_pointer``,
``ready``). The worst path starts at ``row_next_last_word[36]_reg`` and has 30
cells. Its start register sits near (92, 151) um, the crossbar near (18, 111)
um, and the fanout of the start register is buffered through a cell at
(81, 42) um, so one buffer stage alone costs 116 ps of wire::

     8   32.9   26.1   31.6  108.0 v place21917/Y (BUFx6f_ASAP7_75t_SL)
     2    1.7   20.9  116.2  224.2 v place21914/Y (BUFx6f_ASAP7_75t_SL)
   ...
                13.3    0.0 1240.1 v u_xbar_rd.count[11]_reg/D (SDFHx1_ASAP7_75t_L)
                             -78.6   slack (VIOLATED)

A second ``repair_timing`` pass on the same database, aimed at a 20 ps margin
with up to 200 passes, found 81 endpoints under the margin and closed them,
mostly by resizing (718 cells) and 111 buffers, with little Vt swapping
(SLVT rose from 0.3% to 0.7% of the cells). The flow now makes that one pass
with the margin.

The paths that remain closest are the same crossbar paths. They are logic
depth, not placement: the read crossbar derives its queue count and ready
from ``row_next_last_word`` in the same cycle. A register on that compare in
the RTL would give the 850 MHz revision its margin back.

==========================  ========  ========  =============  =============
Placed, slow corner         820 MHz   850 MHz   Endpoints      SLVT share
                            WNS (ps)  WNS (ps)  under 43 ps
==========================  ========  ========  =============  =============
One pass, no margin         -78.6     -121.6    115            0.3%
Second pass, 20 ps margin   +12.4     -30.6     27             0.7%
==========================  ========  ========  =============  =============

TNS went from -1602.0 ps to 0 at 820 MHz, and is -288.7 ps at 850 MHz. Hold
reads +8.5 ps with ideal clocks. Clock tree, hold repair at the fast corner
and extraction were not run here.
