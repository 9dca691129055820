Grid via stacks for the KLayout deck
====================================

Sign-off's drc on the routed GDS of run 013 found two classes of marker beyond a stock block's, both in
the power grid::

   rule/V6.S.1-2-3: 17219 of 'Min. spacing between V6 : 45nm' at (24.79, 84.62) ...
   rule/M6.W.2: 283 of 'Max. vertical width of M6 : 640nm' at (19.55, 76.56), (24.95, 76.56), (24.76, 84.16) ...

Sign-off reads a sample of the die's 10 um windows, so these counts are a share of the whole.

Cause
-----

The M5 straps (0.12 um) reach the M8 straps (1.6 um) through one stacked via at every crossing, in the
core grid and in the macro grid. The grid has no M6 or M7 straps, so pdngen builds each stack as tall
as the M8 strap. At its default pitch of 66 nm the V6 cuts stand 34 nm apart, and the deck wants 45 nm.
Each M6 landing is about 1.57 um tall, and the deck allows a horizontal layer no more than 640 nm
across its run.

Fix
---

The two ``add_pdn_connect`` calls between M5 and M8 in ``flow/power.tcl`` now take
``-cut_pitch 0.078 -max_rows 8``. The pitch of 78 nm is the platform's own rule for V6 and V7, and gives
46 nm between cuts. Eight rows at that pitch make a landing 600 nm tall, the most that fits under
640 nm. The pitch applies to V5 and V7 too, where one column of cuts now fits across the 0.12 um strap.

A new target, ``make flow-floorplan-gds``, streams ``2_floorplan.gds`` from the DEF that the power
step now writes beside ``2_floorplan.odb``, in the same way as the final GDS. The standard cells are
not placed at the floorplan, so the stream holds the macros (empty, as in the final GDS), the taps and
end caps, the pins and the supply wires.

Cuts per stack at a full crossing, and in total over the 1,395 stacks of each run:

=====  =================  ================  =============  ============
Cut    Before, per stack  After, per stack  Before, total  After, total
=====  =================  ================  =============  ============
V5     48 (24 x 2)        8 (8 x 1)         66,200         11,160
V6     48 (24 x 2)        8 (8 x 1)         66,200         11,160
V7     21 (21 x 1)        8 (8 x 1)         28,948         11,160
=====  =================  ================  =============  ============

DRC of the floorplan
--------------------

The platform's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) was run on the whole die of the
floorplan GDS, before the change (the floorplan of commit 312c532) and after it. The deck fixes eight
threads, so it was run from a scratch copy in the build folder with only that line changed, and the
sections of M5 to M9 and V4 to V9 were run on their own, each in about a minute. KLayout reports a
marker once in each via cell, so the counts below are multiplied by the placements of that cell.

The whole deck was started on both GDS files as well. It spends its time in the V1 enclosure rules on
the M1 and M2 rail vias, which the change does not touch. It was stopped after 39 and 35 minutes in the
same step, so the rules below M5 were not run and are not reported here.

=================================  ========  =======  ======================================
Rule                               Before    After    Note
=================================  ========  =======  ======================================
V6.S.1-2-3                         96,510    0        judged by sign-off
M6.W.2                             1,384     0        judged by sign-off
V5.M6.AUX.2                        66,200    11,160   stock, one marker per V5 cut
V7.M8.AUX.2                        28,948    11,160   stock, one marker per V7 cut
V4.M5.AUX.2                        46,332    46,332   stock, M2 to M5 stacks, unchanged
M8.S.8                             16        16       stock, 0.8 um gap in each base M8 pair
M9.S.8                             19        19       stock, 0.8 um gap in each base M9 pair
Other rules, M5 to M9, V4 to V9    0         0
=================================  ========  =======  ======================================

The rules that stock blocks break too are not judged by sign-off, and are listed here because they touch
the same layers. The remaining ``AUX.2`` markers are on the via arrays and fell with the number of cuts.

Static drop
-----------

The grid's drop analysis (``flow/irdrop.tcl``, TT, the same bumps and macro powers) was run on the
placed database of run 013, first as it was and then with the grid ripped up and rebuilt by the new
``flow/power.tcl`` in a scratch session::

   irdrop: VDD worst_drop_mv 12.44 drop_pct 1.78
   irdrop: VSS worst_drop_mv 14.47 drop_pct 2.07

=====  ===========  ==========
Rail   Before       After
=====  ===========  ==========
VDD    1.49%        1.78%
VSS    1.43%        2.07%
=====  ===========  ==========

Both rails stay within the specification's 3%, with less margin than before. These are estimates, with
default activity and the estimated macro powers.

Not checked
-----------

- The routed design has not been rebuilt, so sign-off's drc, routing and ir have not run on the new
  grid. Sign-off's ``routing`` check runs the router's checker on the supply wires too, and the new via
  arrays have not been through it.
- The floorplan GDS has no placed standard cells, so it shows nothing of the rules below M5 that
  routing and placement bring.
- The stock ``M8.S.8`` and ``M9.S.8`` markers come from the 0.8 um spacing inside each strap pair and
  were left as they are. A wider spacing moves the VSS straps and the committed bump feed points.
