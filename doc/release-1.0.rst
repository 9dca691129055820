TSU release 1.0
===============

**Release 1.0 is not signed off.** Both revisions fail the release bars of ``signoff run --release``:
the base revision at 820 MHz with SIGNOFF FAIL (26 checks passed; failed: mutants, routing, drc, clocks),
and the 850 MHz ECO revision with SIGNOFF FAIL (27 checks passed; failed: mutants, routing, drc, clocks).
These remain open in both: corner-to-corner spacing (the routing and drc checks), port skew (clocks),
mutants, and the project's own idle power ratio. Setup and hold are met at every corner and mode in both
revisions, and so are LVS, the static drop, the macro models, equivalence and the frozen checks of the ECO.

What ships
----------

Release 1.0 is the commit of this repository that adds these notes. Its release runs ran on commit
405f436, which builds the same databases, views and checks; the commits after it change documents, records,
the wording of the pending list and the probe of run 024 (with the wire-keep check's entry point). The
build folder is not part of the release; everything in it rebuilds with ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision, 820 MHz
     - ECO revision, 850 MHz
   * - Database and GDS
     - ``build/flow/6_final.odb``, ``build/flow/6_final.gds`` (run 022)
     - ``build/eco850/6_final.odb``, ``build/eco850/6_final.gds`` (run 023)
   * - Small views: LEF abstract, Liberty at SS, TT and FF, SDC of each mode, pin order
     - ``views/base`` (committed; equal to the rebuilt ones under sign-off's ``rebuilt`` check)
     - ``views/eco850``
   * - Large views: GDS, netlists, SPEF of each corner
     - listed with sizes and SHA-256 in ``views/base/manifest.csv``
     - ``views/eco850/manifest.csv``
   * - ECO scripts
     - the closure rounds ``eco/clock.tcl``, ``eco/swap.tcl``, ``eco/round2.tcl``
     - round 1 (``eco/swap.tcl`` at 1176.5 ps); ``eco/round2.tcl`` was not needed
   * - Pin order
     - ``flow/tsu_pin_order.csv``, the same file for both revisions
     - the same
   * - Integration notes
     - ``doc/integration.rst``
     - the same

Verdicts
--------

Each configuration's whole run (``--record``) and release run, with the commit that it ran on:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/tsu.toml --record`` (run 022)
     - 9ffc8c5
     - SIGNOFF FAIL, 25 checks passed; failed: routing, drc, clocks (their pending rows came after this
       run); open: mutants
   * - ``signoff run signoff/tsu_eco850.toml --record`` (run 023)
     - 151d6cf
     - SIGNOFF OPEN, 26 checks passed; open: mutants, routing, drc, clocks
   * - ``signoff run signoff/tsu.toml --release`` (run 025)
     - 405f436
     - SIGNOFF FAIL, 26 checks passed; failed: mutants, routing, drc, clocks
   * - ``signoff run signoff/tsu_eco850.toml --release`` (run 025)
     - 405f436
     - SIGNOFF FAIL, 27 checks passed; failed: mutants, routing, drc, clocks

The project's own checks (``make own-checks`` on the base, ``make eco850-own-checks`` on the ECO):
SLVT share 1.01% and 1.07% (at most 32%), floorplan and pins, scan shift over 17 chains, four-state, pin
order and the ECO's macro and scan order comparison pass; the idle power ratio fails (22.83% and 22.75%).

Listed misses
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure, base (run 022)
     - Figure, ECO (run 023)
     - Cause
   * - Corner-to-corner spacing, deck (M2.S.6, M3.S.6)
     - 33 and 91 markers in the sampled windows
     - 33 and 92
     - The ECO's windowed routes hold every other net as special wiring, and the router's checker does not
       apply its corner rule against special wiring (run 024), so the windows cannot see these markers
   * - Corner spacing, router's checker (Corner_Spacing)
     - 119 M2, 338 M3, 1 M4, 1 M5
     - 121 M2, 338 M3, 1 M4, 1 M5
     - The same
   * - Port skew, ``clk_core`` at SS
     - 65.956 ps against 60.975 ps, 2 of 2,639 port registers
     - 65.96 ps against 58.825 ps, 14 registers
     - Port registers at the south edge at the end of long tree branches; the ECO freezes the tree
   * - Mutants
     - 25 of 30 caught against 26 (control logic 14 of 20, met)
     - the same RTL
     - Five survivors that no legal input shows at the ports (analysis in the pending list)
   * - Idle power ratio, TT
     - 22.83% against 15%
     - 22.75%
     - The tree ahead of the clock gates carries the balancing delay to the deepest gated branch

Not done for this release
-------------------------

- A clean ``make signoff`` from an empty build folder has not been run end to end. The databases come from
  runs 017 to 023, each of which rebuilt only the stages whose inputs had changed; their stage times are in
  those records (detailed routing alone took 4 h 18 min on 12 threads in run 019).
- The corner spacing and port skew fixes described in run 024 were not made.
