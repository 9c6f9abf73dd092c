Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. Rows 1 to 14 are their findings. Rows 15 to
18 were found later, also by reading the plan. The plan and ``interface.rst``
carry every fix below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 3 33 8 34 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A write shift of 48 UI (3 cycles) delayed replays as well, so the first
       replayed burst left 10 cycles after its EDC, against a limit of 8.
     - serious
     - The whole cycles of the shift delay new bursts ahead of the replay
       select. Replays skip them and keep only the UI part.
     - ``+test=retry`` at ``WR_SHIFT`` 0 and 63, measuring the loop
   * - 2
     - At an EDC slip of 4, the code's last four bits arrive in the next lane
       word, one edge later, which made the loop 8 with no margin left.
     - serious
     - The pipeline counts the second word, and the RAM data passes the
       replay select and DBI encoder without a register, so the loop is 7 at
       every slip and shift.
     - ``+test=retry`` at EDC slips 0 and 15, figure ``retry_loop_cycles``
   * - 3
     - Bursts 100 and 101 pass and 102 fails. With passed slots freed, the
       ECO's start at 100 is clamped to 102, and 101 is never replayed.
     - serious
     - The RAMs keep a history of the last 64 bursts. A slot is overwritten
       only after its EDC passed, and ``HISTORY.VALID`` bounds how far back a
       replay may start.
     - ``+test=retry`` reads the two bursts before a failing one, ECO tests
       at n = 0, n = 1, across the wrap and in mid-traffic
   * - 4
     - Slot 5 keeps failing past a limit of 3. It is never replayed and never
       passes, the history fills, and the stall stays up for good.
     - serious
     - The burst is retired. Its slot goes to ``RETIRED_SLOT``,
       ``STATUS.RETIRED`` is set, and it counts as passed.
     - ``+test=retry`` with a burst whose EDC always fails, checking the
       sticky error and the traffic after it
   * - 5
     - A datapath reset taking effect at the partition in cycle r shows as a
       stall at the top port only from r + 2, so bursts sent in r and r + 1
       are lost. ``rst_n`` had the same gap at station 0.
     - serious
     - Station 0's stall and valid registers take ``rst_n`` from the port.
       The datapath reset raises the stall, drains the stations and the
       honour window, resets, and lowers the stall after release.
     - ``+test=resets``, each reset alone in mid-traffic and an access in the
       first cycle after it
   * - 6
     - A read enable arrives during a datapath reset and is dropped. Its data
       arrives after release and is stored, so every later read returns the
       burst before its own.
     - serious
     - The FIFO stores a burst only against a counted outstanding read
       enable. Reset clears the count, and an unmatched burst is discarded
       and sets ``STATUS.READ_UNMATCHED``.
     - ``+test=resets`` with reads in flight, then reads from the first cycle
       after release
   * - 7
     - Writes and reads at full rate together need the EDC lanes for both
       directions in every cycle, so one check starves and the history fills
       in 64 cycles.
     - serious
     - DQ is half-duplex, so the EDC lanes carry write EDC or read CRC. A
       write whose EDC meets read data counts as a mismatch and sets
       ``STATUS.EDC_COLLISION``. The workload measures each direction in its
       own phase.
     - ``+test=workload``, and ``+test=retry`` with a deliberate collision
   * - 8
     - With the output register counted as storage, D = 4 and a skew of 4
       leave five bursts waiting in the earliest channel before its first
       pop, one more than fits.
     - serious
     - The latest channel's burst bypasses the entries into the output
       register, so D entries hold D cycles of skew.
     - ``+test=align`` at skews D and D + 1, the second flagging
       ``STATUS.FIFO_OVERFLOW``
   * - 9
     - Bandwidth figures named in Gb/s against a minimum of 272 would pass at
       one burst in four per channel (544 Gb/s, 68 GB/s).
     - serious
     - The figures are ``write_bytes_per_ns`` and ``read_bytes_per_ns``
       (GB/s), held to 272 in the locked limits.
     - ``+test=workload`` prints both
   * - 10
     - At a slip of 5 the aligned burst exists only one edge after the second
       word. The latency is 6 + D to the partition pins and 12 at the top for
       D = 4, one more than counted.
     - medium
     - The plan counts 6 + D plus two stations and keeps the bypass. A third
       station would use the last cycle of margin.
     - ``+test=align`` at skew D and slip 15, figures
       ``read_latency_cycles`` and ``align_fifo_depth``
   * - 11
     - Pins in lane-number order put DBI 0 and EDC 0 (lanes 16 and 18) at
       the north end, 80 to 156 um from DQ 0 to 7, across byte 1's half.
     - medium
     - Every edge carries byte 0's pins (DQ 0 to 7, DBI 0, EDC 0) in the
       south half and byte 1's in the north half.
     - floorplan check in CI (pin order and sides)
   * - 12
     - The partition had sideband ports although the sideband was routed over
       it on M6, and no port carried the training buses that the M6
       reservation is for.
     - medium
     - The sideband links and the training buses (``phy_train_ctrl``,
       ``phy_train_status``) are top nets that cross the partitions on the
       reserved M6 tracks. The partition has no pins for them.
     - ``+test=config`` with sideband and training accesses, floorplan check
       of the top's M6 reservation
   * - 13
     - 46% at synthesis on 78 x 156 um grows to about 50% with port and hold
       buffers, taps and the clock tree, and further with repair, while the
       check judges the placed design.
     - medium
     - Utilization is counted on the placed partition, and the outline is
       82 x 164 um.
     - floorplan check on the placed database, figure reported again on the
       final one
   * - 14
     - A first synthesis of 21,000 cells would push the FIFO depth to 6 only
       to reach the 22,000-cell estimate.
     - none
     - No change. The requirements make the depth the sizing parameter within
       2 to 6. The skew absorbed and the latency limit move with it, and the
       specification states both for the chosen depth.
     - ``+test=align`` at skews D and D + 1 at the chosen depth
   * - 15
     - The controller issues a read right after a write. The write's EDC
       fails, and the replayed burst goes out on DQ while the DRAM is
       returning the read data.
     - serious
     - The controller keeps read data off DQ from a write until that write's
       EDC outcome has reached it, and during a replay. The stall also stops
       read enables.
     - ``+test=retry`` and ``+test=random`` with a controller model that
       follows the rule, checking that no replay meets read data
   * - 16
     - Slot 10 fails and the controller assumes the replay starts there. Once
       the ECO starts it at slot 8, the data of slot 8 is written to the
       address of slot 10, and every later replayed burst lands two addresses
       off, with no error shown.
     - serious
     - Every burst that leaves, new or replayed, is marked at the top port by
       ``dfi_wrdata_sent`` and ``dfi_wrdata_slot`` in the cycle its UI 0 is
       at ``phy_wrdata``. The controller issues one write command per mark,
       in order, and none when it sends a burst.
     - ``+test=retry`` checks every mark against the reference model
   * - 17
     - With EDC late and the history full, new bursts overwrite the two slots
       before the oldest unchecked burst, and a replay that starts two bursts
       earlier sends stale data.
     - serious
     - The stall is raised at 46 unchecked slots. That leaves room for the 13
       bursts still in flight, and the two slots before the oldest unchecked
       burst are never overwritten.
     - ``+test=retry`` (``history_limit``) with repeated failures at
       ``EDC_LAT`` 31, checking that the unchecked count never passes 62,
       so the kept slots are never overwritten. Under legal traffic the count
       reaches 46 only during a replay, so the threshold stall is not seen
       alone, and the kept slots cannot be read at the ports before the ECO.
   * - 18
     - A read is sent just before a reset. Its data returns after release and
       is matched to the first new read enable, which then returns the old
       burst as valid data.
     - serious
     - The datapath reset waits until no read enable is outstanding before it
       resets. After ``rst_n`` the stall stays up for 64 cycles, so old data
       arrives with no enable outstanding and is discarded.
     - ``+test=resets`` with reads in flight at each reset and reads from the
       first cycle the stall allows

Late ECO
--------

The late ECO changes the retry architecture, so it got the same review from a
reviewer who had only the requirements, the plan and ``interface.rst``. Each
finding was checked against the patch (``eco/replay_start_rtl.patch``) and the
models before the documents were changed. None of them showed the RTL or a
model wrong.

.. list-table::
   :header-rows: 1
   :widths: 3 33 8 34 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 19
     - Burst 30 fails, the replay sends 28, 29, 30 and on, and the re-sent 29
       mismatches. The plan's event table restarted from the slot that failed
       (29), while ``interface.rst`` and the RTL restart at 28.
     - medium
     - The plan's row gives both releases. The frozen one restarts from the
       slot that failed, the ECO'd one at the oldest unchecked slot less its
       span. The pipeline model with ``START_BACK`` 2 already forms the start
       that way.
     - ``+test=eco``, restarts at 28 (channel 4) and at n - 2 after a re-sent
       burst's mismatch (channel 5)
   * - 20
     - The plan's decision-stage reserve still derived the superseded rule
       (failing slot less 2, clamped by ``HISTORY.VALID``), and its 150 ps
       was never checked against the logic as built.
     - low
     - The section derives the path as built (6-bit compare, counted, retire,
       two muxes). It adds about four levels in series, 165 ps (estimate),
       since the start-slot mux takes the place of the frozen increment. That
       is above the 150 ps first kept and within the +300.7 ps of the placed
       frozen partition.
     - document only. The ECO's sign-off times the stage.
   * - 21
     - A datapath reset with ``DRAIN`` 16, ``EDC_LAT`` 16 and
       ``WR_SHIFT[5:4]`` 3 wipes the checks still due, so up to 18 bursts
       already sent are never checked.
     - medium
     - Frozen behaviour, kept. ``interface.rst`` asks software to set
       ``DRAIN`` to at least ``EDC_LAT + 15 + WR_SHIFT[5:4]``, counted from
       the pipeline tables, and the README lists the case as a known
       weakness.
     - document only
   * - 22
     - Every write of slot n - 1 is corrupted and reported on the EDC of n.
       Slot n is retired and the replay goes on at n + 1, so n - 1 is never
       repaired. The specification called the slots before n suspect only
       when a re-sent burst's mismatch retired n.
     - medium
     - After every retirement, ``RETIRED_SLOT`` and the two slots before it
       are suspect, whichever result retired it. The pipeline model's
       reference already excuses the slot before a retired one in every
       case.
     - document only. The bench does not model EDC reported one burst late.
   * - 23
     - Burst X is written in the decision edge. It leaves as a new burst with
       the old tag, its result is discarded, and the replay sends it again,
       so the controller sees its mark twice, which ``interface.rst`` did not
       say.
     - low
     - The replay steps and the example in ``interface.rst`` say so (marks
       28, 22 to 27 and 28).
     - ``make eco-bench``, ``+test=retry`` channel 3, where n + 3 is written
       in the decision edge and every mark is checked
   * - 24
     - Reads right after a replay. The stall falls once the replay has sent
       its newest slot, while the EDC of the re-sent bursts is due
       ``EDC_LAT`` later, so a controller that times its reads from the stall
       meets that EDC on the lanes.
     - low
     - ``interface.rst`` counts the controller's read hold-off from every
       mark, new or re-sent.
     - ``make eco-bench``, whose controller model holds reads off from every
       mark (``+test=retry``, ``+test=random``)
   * - 25
     - After slot r is retired, a mismatch at r + 1 or r + 2 starts at r + 1,
       fewer than two bursts back, which the plan did not explain.
     - low
     - The plan states the exception and its reason. Going back past r would
       send the retired burst again and count a re-sent burst's result
       against a slot with no check due.
     - ``+test=eco`` channel 3, where 9 is retired, 11 fails and the replay
       starts at 10
