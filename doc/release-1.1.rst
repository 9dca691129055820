TSU release 1.1
===============

**Release 1.1 is not signed off.** Both revisions fail the release bars of ``signoff run --release`` on
mutants alone: the base revision at 820 MHz with SIGNOFF FAIL (29 checks passed; failed: mutants), and the
850 MHz ECO revision with SIGNOFF FAIL (30 checks passed; failed: mutants). Mutants (25 of 30 caught against 26) and the project's own
idle power ratio are the two misses. Its databases are of the RTL before the ring ordering, row tracking and
ring read hold mends (*TSU implementation plan*, section Changes after freeze), so they do not meet the
interface specification's sections Ordering, Rows and halos and Throughput figures. Every other check
passes in both revisions, among them setup and hold at every corner and mode, routing, DRC, port skew and
clock slew, LVS, the static drop, equivalence, gate simulation and, for the ECO, the frozen checks. Release 1.1 replaces release 1.0 (``doc/release-1.0.rst``),
whose databases failed on corner spacing and port skew as well.

What ships
----------

Release 1.1 is the commit of this repository that adds these notes. Its release runs ran on the design
files of commit 172fd35, which builds the same databases, views and checks; the commits after it change
documents, run records, the reasons in the pending list and one comment in ``flow/eco.mk``. The build
folder is not part of the release; everything in it rebuilds with ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision, 820 MHz
     - ECO revision, 850 MHz
   * - Database and GDS
     - ``build/flow/6_final.odb``, ``build/flow/6_final.gds`` (run 027)
     - ``build/eco850/6_final.odb``, ``build/eco850/6_final.gds`` (run 027)
   * - Small views: LEF abstract, Liberty at SS, TT and FF, SDC of each mode, pin order
     - ``views/base`` (committed; equal to the rebuilt ones under sign-off's ``rebuilt`` check)
     - ``views/eco850``
   * - Large views: GDS, netlists, SPEF of each corner
     - listed with sizes and SHA-256 in ``views/base/manifest.csv``
     - ``views/eco850/manifest.csv``
   * - ECO scripts
     - the closure rounds ``eco/clock.tcl``, ``eco/skew.tcl``, ``eco/swap.tcl``, ``eco/round2.tcl`` and the
       corner spacing step ``flow/corner_patch.py``
     - round 1 (``eco/swap.tcl`` at 1176.5 ps) and the corner spacing step; ``eco/round2.tcl`` was not needed
   * - Pin order
     - ``flow/tsu_pin_order.csv``, the same file for both revisions
     - the same
   * - Integration notes
     - ``doc/integration.rst``
     - the same

Verdicts
--------

Each configuration's whole run (``--record``) and release run, with the commit that it ran on (run 027):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/tsu.toml --record``
     - 1c11526
     - SIGNOFF OPEN, 28 checks passed; open: mutants
   * - ``signoff run signoff/tsu_eco850.toml --record``
     - 172fd35
     - SIGNOFF OPEN, 29 checks passed; open: mutants
   * - ``signoff run signoff/tsu.toml --release``
     - 172fd35
     - SIGNOFF FAIL, 29 checks passed; failed: mutants
   * - ``signoff run signoff/tsu_eco850.toml --release``
     - 172fd35
     - SIGNOFF FAIL, 30 checks passed; failed: mutants

The project's own checks (``make own-checks`` on the base, ``make eco850-own-checks`` on the ECO): SLVT
share 1.03% and 1.08% (at most 32%), floorplan and pins, scan shift over 17 chains, four-state, pin order
and the ECO's macro and scan order comparison pass; the idle power ratio fails (23.00% and 22.91%).

Listed misses
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure, base
     - Figure, ECO
     - Cause
   * - Mutants
     - 25 of 30 caught against 26 (control logic 14 of 20, met)
     - the same RTL
     - Five survivors that no legal input shows at the ports and that sign-off's proof did not decide
       (analysis in the pending list)
   * - Idle power ratio, TT
     - 23.00% against 15%
     - 22.91%
     - The tree ahead of the clock gates carries the balancing delay to the deepest gated branch; the next
       step is enables registered a cycle ahead, an RTL change and a full rebuild

Not done for this release
-------------------------

- A clean ``make signoff`` from an empty build folder has not been run end to end. The databases come from
  runs 017 to 027, each of which rebuilt only the stages whose inputs had changed; their stage times are in
  those records (detailed routing alone took 4 h 18 min on 12 threads in run 019), so the target of 4 h for
  the whole ``make signoff`` is not shown to be met.
