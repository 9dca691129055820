Reset parts of the bench run core_reset
=======================================

Two one-line faults of the RTL passed every bench run, and so every check that runs the bench:

- ``rtl/tsu_xbar_rd.sv``: the reset of ``slot_error``, the register that passes an absent-slot access
  to ``STATUS.SLOT_ERR``, taken out. A core reset that falls while that register is high leaves it high,
  and at the first edge after the reset it sets ``SLOT_ERR``, which the reset should have cleared (TSU
  interface specification, section Reset of one domain alone).
- ``rtl/tsu_xbar_wr.sv``: the write ports' registered row end, ``port_row_end``, reset to 1 instead of 0.
  The crossbar's clock is open during the reset and stops after it while the crossbar is idle, so the
  flag stays high and every ring read waits for a row-completing write until some write or restore
  reaches the crossbar. As read from the bench, each of its parts sends a write no later than its first
  read after a reset, which wakes the crossbar and clears the flag; what is left is a longer latency,
  which the bench held to the minimum only in its ring rate part, long after any reset.

This run changes the bench only (commit cbf2905); the RTL, flow and views are those of run 035. The
machine was new, with an empty build folder, so none of run 035's databases were at hand.

Bench
-----

``core_reset`` has two new parts after its reset while idle:

- Ring words kept over a core reset. A word is written to each of the six rings and read back, the
  block is reset and left idle for 20 cycles, and the first accesses after the reset are reads of those
  words, one at a time on other lanes. Each must return the word written before the reset, at exactly
  the minimum latency of 5 cycles, since no write, restore or command has been taken since the reset
  (section Array lanes and ring buffers). A read that has not returned 20 cycles after it was taken ends
  the run with BENCH FAIL, so that a hang shows at once rather than at the watchdog.
- Core reset among absent-slot accesses. Writes and reads to absent slots are offered on all four lanes
  in every cycle for 30 cycles, the pin falls inside a cycle and the offers are withdrawn while the reset
  holds, and ``STATUS`` is read once the reset has ended in ``pclk``. ``SLOT_ERR`` must read 0.

The bench also changes its model: it masked ``SLOT_ERR`` in ``STATUS`` reads for 40 cycles after any
absent-slot access, across a core reset. A core reset now ends that window, since the reset clears the
flag and every access that could still set it.

Each fault was applied by hand to a copy of its RTL file outside the repository, and the bench was built
with Verilator against each copy and against the present RTL. ``+test=core_reset +seed=3`` then gave::

   present RTL:               BENCH PASS (1.9 s)
   slot_error without reset:  ERROR 5408.9 ns cycle 4434: APB read of 004 returns 00000602, expected 00000600
                              BENCH FAIL
   port_row_end reset to 1:   ERROR 5259.1 ns cycle 4311: lane 1 read of ring 0, the first access after a core reset, has not returned 21 cycles after it was taken
                              BENCH FAIL (0.05 s)

All twelve bench runs pass on the present RTL; ``core_reset`` takes 2.5 s and the other eleven 0.06 to
0.45 s each, run side by side.

Function checks
---------------

``signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage -j 12`` on commit cbf2905
(14:43 to 14:47 UTC)::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 72 s
   OPEN  mutants      1 of 2 items passed, 241 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL tsu (not signed off): 4 passed; open: mutants

Lines 99.2% and branches 99.4% are covered, as in run 035. The draw holds neither of the two faults
above, so its figures do not move: 25 of 30 over all modules, with the same five survivors as run 035,
and control logic at its bar.

Not run
-------

Gate simulation, which runs the bench on the synthesized and final netlists, has not run with the new
parts, and neither has any other check of a whole sign-off run: they need the databases, which were not
rebuilt on this machine. Run 035's sign-off runs read the bench before these parts.

``make ci`` passed with an empty HOME on a clean clone of commit cbf2905 (34 min 47 s), with the same
design, bench, coverage and mutants figures and ``make clock-stop`` passing on all twelve runs.
