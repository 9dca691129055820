Plan review
===========

The plan was given, with the statement of work, to reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show with a failing case. A second
reading of the plan added cases D1 to D6. The table keeps each fault, its severity, the change made and
the test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ready stays high for the rest of the cycle in which the reset pin falls, so the
       sender retires a command that the intake register then drops.
     - high
     - Every ready and valid output is ANDed with the synchronized reset after its register.
     - ``core_reset``, ``both_resets`` and the bench's assertion that no transfer completes while a
       domain is in reset
   * - R2
     - Gated units keep their clock stopped through a synchronous reset, so registers keep old values.
     - high
     - Clock gates are forced open while the synchronized reset is asserted. The minimum reset length
       covers the gate latch and two edges.
     - ``core_reset`` register read-back (including ``STATUS`` after a reset that falls while
       absent-slot accesses set ``SLOT_ERR`` in every cycle, and reads of every ring as the first
       accesses after a reset, at the minimum latency), gate simulation from random and all-ones
       starts, the four-state Icarus run
   * - R3
     - A core reset alone completes an APB read with cleared data and no error.
     - high
     - The core reset is synchronized into ``pclk``. PREADY stays low during it and an overlapping
       access ends with PSLVERR. The held read data register has no reset.
     - ``core_reset`` (reset in each ``clk_core`` cycle of an APB read and of a write)
   * - R4
     - The planned macro columns do not fit the core height, and at 9 or 10 slots not the width.
     - high
     - 15 um west band, ring buffers in mirrored pairs sharing a pin channel, caches as two mirrored
       columns of two. Widths for 6 to 10 slots are in the plan.
     - Flow through global placement in CI, the floorplan check, signoff ``macros``
   * - R5
     - Only M6 crosses a ring buffer, which gives 394 usable tracks against about 610 lane wires.
     - medium
     - A 22 um street between the two ring buffer rows carries the lane buses on M2, M4 and M6.
     - Global route of the first placement: overflow and the M6 congestion map in the run record
   * - R6
     - Four lanes reading one ring buffer cannot all see one fixed latency.
     - medium
     - Reads return in order per lane, after a minimum of 5 cycles, waiting only for other lanes and
       for ordering. Round-robin grants. Absent slots complete with an error bit.
     - ``lanes``
   * - R7
     - Single feed points per bump give about 4 to 5% of static drop over the ring buffers.
     - medium, estimate
     - Each bump is fed as a group of points over its pad, with denser M8 and M9 straps over the ring
       buffers.
     - The grid's drop analysis at the floorplan, then signoff ``ir``
   * - R8
     - The ECO touch limit cannot recover 43 ps on many paths.
     - medium
     - The base flow repairs setup toward the 850 MHz period within the SLVT cap, and the number of
       endpoints under 43 ps of slack is recorded before the ECO.
     - Run 022 (routed base: 65 endpoints under 43 ps at 820 MHz, 24 of them failing at 850 MHz, all in
       the read crossbar) and run 023 (one ECO round met 850 MHz with 58 instances touched, 0.06% against
       the 4% limit, SLVT 1.07%). The margin is enough.
   * - R9
     - Column halos leave the ring buffer before the tile ends.
     - high
     - Halo words are saved from each write as it passes, and restored into each row as it is entered.
     - ``halos`` (20 rows of 32 words, two tiles side by side, every ring word checked)
   * - R10
     - Ping-pong row-halo caches are overwritten before the tile below reads them.
     - high
     - Row halos are addressed by tile column. The widest tile row that fits is stated, and a wider one
       clears the reuse bit and recomputes.
     - ``halos`` (three rows of three tiles, and four tile columns beyond the stated width with row reuse cleared)
   * - R11
     - Throughput counted inside each tile cannot see the time between tiles.
     - medium
     - The next command is accepted while the current tile streams. The workload also reports
       ``ring_grant_permille`` and ``tile_gap_cycles``.
     - ``workload``
   * - R12
     - One kernel-position loop cannot walk a 3x3 window over 32-word rows.
     - medium
     - The four loops are output channel block, window row, window column and input channel block, and
       the array forms the kernel window from ring rows.
     - ``streams`` (3x3 layer, 32-word rows, against the reference model)
   * - D1
     - The 2x2 block at a corner of four tiles reaches the diagonal tile only if the tile that restored
       it saves it again.
     - high
     - Saves are taken from every write into a ring, restores included.
     - ``halos`` and the reference model's check against an untiled walk
   * - D2
     - An array read can overtake a pending restore or an accepted write to its word and return old
       data.
     - high
     - A read waits while any lane holds a write to its word or the write that completes its ring's
       row, and while a restore to its word is pending. The rule is in the interface specification.
     - ``lanes`` (rows of every halo ring completed on each lane while other lanes read the next row's
       restored words, and reads that wait for their ring's read port while another lane's write to
       their word arrives)
   * - D3
     - Column halos of four slots on one single-port cache need twice its bandwidth.
     - high
     - Slots are spread over the four caches (slot ``s`` uses cache ``s mod 4``) with save queues. A
       slot whose saves fall behind holds its ring writes, so no save is lost.
     - ``cache_rate`` (two slots on one cache, then every halo ring written at once on all four lanes
       with its save queue full while restores are due)
   * - D4
     - Done tied to the last save comes early when a stream is stalled, or never when a tile has no halo.
     - high
     - Done waits for every stream's last address, every ring's rows and every save of the tile.
     - ``done``
   * - D5
     - A core reset of the planned minimum length ends before the APB request has been withdrawn, so the
       core performs the write again after its reset.
     - high
     - The minimum core reset is 8 ``clk_core`` periods and 6 ``pclk`` periods, whichever is longer.
     - ``both_resets``, ``core_reset``
   * - D6
     - An array access while the crossbar clock is stopped is accepted by a register that has no clock.
     - high
     - The lane queues' valid and ready registers are on the ungated clock, and the crossbar gate opens
       when a lane queue holds an entry.
     - ``lanes`` (plain-memory accesses with no tile in flight, so with the crossbar clock stopped) and ``core_reset`` (an access in the first cycle after each reset)
