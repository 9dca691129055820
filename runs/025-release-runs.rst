Release runs of both revisions
==============================

This run judged run 022's base database and run 023's 850 MHz database against the release bars,
``signoff run CONFIG --release``, on commit 405f436, whose databases, views and checks are those of the
whole runs (commits 9ffc8c5 and 151d6cf); only documents, records and the wording of the pending list
differ. The verdicts are those of release 1.0 (``doc/release-1.0.rst``).

Base revision
-------------

``signoff run signoff/tsu.toml -j 6 --release --out build/signoff/tsu-release`` (19:35 to 20:57 UTC, 82 min)::

   PASS  lvs          7 of 7 items passed, 783 s
   PASS  slack        63 of 63 items passed, 1519 s
   PASS  power        4 of 4 items passed, 1566 s
   PASS  gatesim      20 of 20 items passed, 2251 s
   PASS  ir           2 of 2 items passed, 2281 s
   FAIL  routing      5 of 9 items passed, 2927 s
           fail rules/Corner_Spacing/M2: 119 ..., fail rules/Corner_Spacing/M3: 338 ..., M4: 1, M5: 1
   FAIL  drc          3 of 5 items passed, 3011 s
           fail rule/M2.S.6: 33 ..., fail rule/M3.S.6: 91 ...
   FAIL  mutants      1 of 2 items passed, 3356 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  clocks       23 of 24 items passed, 4739 s
           fail port_skew/func/SS/clk_core: 0.065956 ns (at most 0.060975), u_xbar_rd.head_valid[0]_reg/CLK at 0.9257, mean 0.8597; 2 of 2639 port registers over
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL tsu (not signed off): 26 passed; failed: mutants, routing, drc, clocks; not applicable: frozen, antenna, levels, faults

Every failure is a row of ``signoff/pending``, and at a release an open row fails. The figures equal run
022's whole run, and the ``record`` check holds all 23 of its main figures within 2% of ``runs/signoff.csv``.
Every other check passed, among them lock, rebuilt, equiv, crossings, grid, bench, coverage, macros,
parasitics, electrical, corners, exceptions, constrained, sdc and goals.

850 MHz revision
----------------

The first start beside the base's run was killed for memory (see Memory). The second ran alone but for
CI on a clean clone: ``signoff run signoff/tsu_eco850.toml -j 7 --release --out
build/signoff/tsu_eco850-release`` (20:59 to 22:04 UTC, 65 min)::

   PASS  frozen       5 of 5 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 895 s
   PASS  slack        63 of 63 items passed, 1417 s
   PASS  power        4 of 4 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1972 s
   FAIL  drc          3 of 5 items passed, 2162 s
           fail rule/M2.S.6: 33 ..., fail rule/M3.S.6: 92 ...
   FAIL  mutants      1 of 2 items passed, 2443 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  clocks       23 of 24 items passed, 3189 s
           fail port_skew/func/SS/clk_core: 0.06596 ns (at most 0.058825), u_xbar_rd.head_valid[0]_reg/CLK at 0.9257, mean 0.8597; 14 of 2639 port registers over
   FAIL  routing      5 of 9 items passed, 3688 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL tsu_eco850 (not signed off): 27 passed; failed: mutants, routing, drc, clocks; not applicable: antenna, levels, faults

The routing check found the same Corner_Spacing markers as the whole run (121 on M2, 338 on M3, 1 on M4,
1 on M5). The figures equal the whole run's, and ``record`` holds its 24 main figures within 2% of
``runs/signoff.csv``.

Memory
------

The first start of the 850 MHz release run, beside the base's, was ended by the out-of-memory killer at
about 20:02 UTC after its lvs check (``dmesg``: ``Out of memory: Killed process 18928 (python3) ...
anon-rss:15483664kB``); the base run's own process held about 16 GB at the time. Two whole sign-off runs of
this design do not fit in the machine's 48 GB at once, so the second start ran alone.
