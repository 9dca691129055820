Early sign-off of the constraints
=================================

``signoff run signoff/tsu.toml --early`` was run on the floorplan database at
SLOTS = 6 (taps placed, scan chains not yet stitched), which reads the three
mode files in every corner with ideal clocks. Lock, tap placement,
``constrained`` (check_setup in every mode) and ``exceptions`` passed. The
``sdc`` group failed four items, all alike::

   fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 52 more:
     no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS); ...
   fail output_delay/capture: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 229 more:
     no [[timing.port]] gives output_ns (the SDC has [0, 5] ns as written at SS); ...
   SIGNOFF FAIL tsu (not signed off): 4 passed; failed: sdc

Diagnosis
---------

The locked port budgets name only the functional mode. In shift and capture
the SDC keeps each interface's share of the 10 ns test period, so that every
output stays a constrained endpoint, but no entry of the configuration gives
a range for those delays. The constraints are not changed. A configuration
with one more entry for the test modes::

   [[timing.port]]
   name = "*"
   modes = ["shift", "capture"]
   input_pct = [0, 40]
   output_pct = [0, 40]

passed every early check on the same database::

   PASS  exceptions   3 of 3 items passed, 206 s
   PASS  constrained  26 of 26 items passed, 207 s
   PASS  sdc          33 of 33 items passed, 209 s
   SIGNOFF PARTIAL tsu (not signed off): 5 passed

===============  ================  ===================
Early check      signoff/tsu.toml  With the test entry
===============  ================  ===================
sdc              29 of 33          33 of 33
constrained      26 of 26          26 of 26
exceptions       3 of 3            3 of 3
===============  ================  ===================

The entry belongs in the sign-off configuration. Slack, clocks and whether each
exception matches a path after stitching were not judged here.

The same run on the stitched global placement (run 009's netlist) failed two
more items, because the scan ports now reach registers and keep their
functional budget, which no entry covers::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
     no [[timing.port]] gives input_ns (the SDC has [0, 0.6098] ns as written at SS)

With a second entry for the scan ports in every mode::

   [[timing.port]]
   name = "scan_*"
   input_pct = [0, 40]
   output_pct = [0, 40]

every early check passed on the stitched database::

   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 194 s
   PASS  constrained  26 of 26 items passed, 195 s
   PASS  sdc          33 of 33 items passed, 196 s
   SIGNOFF PARTIAL tsu (not signed off): 5 passed
