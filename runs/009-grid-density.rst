Grid density for the drop
=========================

With the prefix adders in, the first full ``make flow`` gave a VDD drop over
the specification's 3%::

   irdrop: VDD fed at 20 bumps, 40 points on M9
   irdrop: VDD worst_drop_mv 22.18 drop_pct 3.17
   irdrop: VSS worst_drop_mv 16.50 drop_pct 2.36

Diagnosis
---------

The worst nodes were M1 rail pins of the extent engine near (150, 122) um,
between four VDD bumps, and the drop fell off within 20 um. That shape points
at the rails and their M5 taps rather than at the mesh: the M5 straps were
10.8 um apart, so each rail carried its cells' current up to 5.4 um to a tap.
The ring buffers, for which the plan asked a denser mesh, were not the worst
place.

Fix
---

The core's M5 straps now run every 5.4 um, which halves the rail length to a
tap, and the M8 and M9 mesh gets a second pair of straps between each pair of
the base mesh over the ring buffer block (6 M9 and 11 M8 pairs, placed from
the macros' positions). The same netlist was run through the whole flow again.

========================  ===========  ===========
Figure                    Before       After
========================  ===========  ===========
M5 strap pitch (um)       10.8         5.4
Mesh over ring buffers    10 um        5 um
VDD drop                  3.17%        1.55%
VSS drop                  2.36%        1.42%
WNS at 820 MHz (ps)       +17.2        +17.2
WNS at 850 MHz (ps)       -25.8        -25.8
========================  ===========  ===========

Placement and timing did not move. The global-route estimate lost 9.6 ps
(worst slack -21.2 ps against -11.6 ps), because the denser M5 straps take
tracks from the signals, and the route still has no overflow. The figures rest on default switching
activity and the estimated macro powers, at the typical corner, so they are
estimates. Current density, and DRC on the M5 to M8 via stacks, were not
checked.
