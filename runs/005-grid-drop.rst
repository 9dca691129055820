Static drop of the first grid
=============================

The grid has M1 and M2 rails, M5 straps every 10.8 um (every 2.16 um over the
macros, joined to their M4 supply pins), and an M8 and M9 mesh of 1.6 um
straps at a 10 um pitch. The drop was solved on the placed database at the
typical corner (0.70 V) with the default switching activity and 3 mW on each
ring buffer and 2 mW on each cache. Each net is fed only at its bumps, on a
40 um grid with VSS offset by half a pitch, each bump as every M9 strap of its
net under the 16 um pad. M8 and M9 were given 8.4 and 8.9 mohm per um, which
the platform leaves out.

OpenROAD reported::

   irdrop: VDD fed at 30 bumps, 60 points on M9
   irdrop: VSS fed at 20 bumps, 40 points on M9
   Total power      : 7.35e-02 W
   Worstcase IR drop: 1.00e-02 V
   irdrop: VDD worst_drop_mv 10.00 drop_pct 1.43
   Worstcase IR drop: 1.15e-02 V
   irdrop: VSS worst_drop_mv 11.54 drop_pct 1.65

Both rails stay under the specification's 3%. The review's estimate of 4 to
5% assumed one feed point per bump, and the points over each pad take most of
that away. The feed points are written to ``3_bump_sources.txt`` in the build
folder for the sign-off configuration.

=====  =========  ======
Rail   Drop (mV)  Share
=====  =========  ======
VDD    10.00      1.43%
VSS    11.54      1.65%
=====  =========  ======

The power rests on default activity, not the workload, and the macro figures
are estimates, so these drops are estimates too. Current density was not
checked.
