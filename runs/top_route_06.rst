Top route 06: detailed routing to the end
=========================================

.. image:: img/top_route_06.png
   :width: 200
   :alt: signal and clock wires of dgb_top on M2 to M7 after detailed routing to the end

The picture shows the signal and clock wires on M2 to M7 of the routed top, drawn by
``flow/dgb_top/layout_image.tcl`` from ``build/dgb_top/final.odb``.

This run took the global route database of ``runs/top_route_05.rst`` (same placement, tree and global
route, unchanged flow up to there) through detailed routing to the end, antenna repair, fill, the final
report and the GDS with the partitions' GDS merged in, with ``make top-final TOP_TIMING_ECO=0`` at the
commit that adds this record. The timing ECO did not run, so the timing figures below are those of the
route as it came out of the router.

Router threads and memory
-------------------------

In ``runs/top_route_05.rst`` the router's first two iterations took 3 h 41 min on 8 threads, and the
process held 354 glibc thread heaps of 64 MB. The partition's first iteration, run alone from its global
route database, gave:

==========================  ===========  ===========  ============
Partition, iteration 0      Time         Peak         Violations
==========================  ===========  ===========  ============
4 threads, default heaps    14 min 41 s  10.5 GB      9,553
8 threads, default heaps    7 min 33 s   12.2 GB      9,553
14 threads, 14 heaps        3 min 15 s   12.9 GB      9,553
==========================  ===========  ===========  ============

With ``MALLOC_ARENA_MAX=14`` the CPU time also fell, from 55 min to 39 min, so the allocator's heaps
cost time as well as memory. A try with 4 heaps on 14 threads spent several minutes in pin access
alone and was stopped. ``flow/top.mk`` now runs detailed routing and the ECO on ``TOP_DETAIL_CORES``
(14) threads with ``TOP_DETAIL_ARENAS`` (14) heaps, and the detail stamp holds both.

The top's route on 14 threads:

==============  ======================  ======================  ============
Iteration       top_route_05, 8 thr.    top_route_06, 14 thr.   Violations
==============  ======================  ======================  ============
0               1 h 40 min              42 min 41 s             17,709
1               2 h 1 min               52 min 26 s             1,249
2                                       3 min 24 s              665
3                                       1 min 24 s              31
4 to 6                                  2 min 23 s              8
7 to 63                                 about 40 min            7
==============  ======================  ======================  ============

The counts match iteration for iteration, as the router is deterministic here. Detailed routing took
2 h 9 min in all (7,755 s), at 42.7 GB peak in the router's own count and 43.7 GB resident. Close to
the machine's 47 GB, a 16 GB swap file was added while the second iteration ran; ``free`` showed none
of it in use at any later look.
Antenna repair found no violation (the kit has no antenna rules), so no second route ran. The wire is
2,748,844 um with 715,239 vias, against 2,748,966 um after two iterations in ``top_route_05``.

Seven violations stayed through the last 57 iterations, all of them shorts on M5 between a top net and
a partition's obstruction::

    violation type: Short
        srcs: net:phy_sb_tx_data[6] inst:u_channel0
        bbox = (49.0080, 162.0370) - (49.0320, 162.1210) on Layer M5

Six are sideband transmit nets and one a sideband receive valid, on ``u_channel0``, 2, 5, 6 and 7 and
twice on ``u_channel1``. All seven lie at the same spot of their partition, 32.1 to 32.4 um across and
102.7 to 104.1 um up in the partition's own coordinates. There the partition's abstract has a gap of
0.8 um in its M6 obstruction (x 31.907 to 32.723 um, y 102.56 to 104.384 um) over a solid M5
obstruction, and each net drops through the gap from its M6 band onto M5. The likely cause is the
global route, which sees free M5 tracks in that gcell between the partition's own shapes; the route
guides were not read to confirm it. The detailed router found no legal way out in 57 iterations. Blocking M5 for the top's signals over
the partitions, where the top needs only M6 and M7, is the fix to try.

Size targets on the final database (``make targets``)::

    TARGETS dgb_top: 71505 cells, 13560.4 um2 of cells on 113265.2 um2 of free rows, utilization 12.0%
    TARGETS dgb_top: SLVT 0 (0.0%), LVT 24585, RVT 46920

The scan flush through all 72 chains passed on it (``make top-scan-flush``)::

    scan_flush: dgb_top, 72 chains, 63969 flip-flops, lengths searched up to 1794
    scan_flush dgb_top: PASS

Static IR drop
--------------

Sign-off's ir item reads 4.06% on VDD and 4.44% on VSS, the same as on ``top_route_05``, with the worst
node inside ``u_channel4`` and ``u_channel0``. The power grid network that OpenROAD writes for this
analysis (``write_pg_spice`` on sign-off's own input, run in a scratch directory on the database of
``top_route_05``) shows how a partition enters it: one node per supply pin shape, 19 on VDD, each in
the middle of one of the partition's 0.288 um M6 straps, joined to the instance by 1 mOhm::

    R74148 ITermNode_M1_43035_463889 Node_M6_41582_391988 R=1.000000e-03
    R4354228 Node_M6_37540_391988 Node_M6_41582_391988 R=5.333194e+00
    R4354358 Node_M6_41582_391988 Node_M6_53540_391988 R=1.577792e+01

The partition's whole current (48.3 mW, its own sign-off figure) thus runs along 4 um and 12 um of its
own strap to the nearest of the top's M7 straps, 5.3 and 15.8 Ohm away. In the partition that strap is
fed along its whole length by the partition's own grid, whose drop its own sign-off run counts (0.84%).
The same analysis with every supply pin shape of the abstract cut into 1 um pieces, so the current enters
along the straps, reads 1.72% on VDD.

``scripts/top_ir.tcl`` (``make top-ir``) does that as a check of the project's own: the partitions at
their sign-off power, the top's cells at OpenSTA's power with every clock toggling each cycle and data
nets at an activity of 0.2, the bumps as in ``signoff/dgb_top.toml``, and the partitions' supply pins in
1 um pieces. On this database::

    TOP_IR VDD: worst drop 11.50 mV (1.64%) against 2.0%; at the top's cells 11.50 mV, at the partitions 7.81 mV
    TOP_IR VSS: worst drop 8.37 mV (1.20%) against 2.0%; at the top's cells 7.67 mV, at the partitions 8.37 mV
    TOP_IR: PASS

With ``TOP_IR_CASE=tests/cases/top_ir_triple_power.tcl`` (each partition at three times its power) it
fails, as it should: 3.27% on VDD and 3.59% on VSS. The worst drop at the top's own cells lies at the
south-east corner of the die (302.3, 2.4), between the bump rows. The ir item stays open as a tool item.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off layouts and extracted parasitics of both levels, now in both
modes at both corners (the shift run at SS had not finished before)::

    FLAT func slow setup worst: slack -117.9 ps (station 0 read data clock gate enable of channel 6)
    FLAT func slow setup crossing: slack 13.3 ps
    FLAT func slow setup inside: slack 62.5 ps
    FLAT shift slow setup worst: slack 6372.7 ps
    FLAT func fast hold worst: slack -100.6 ps from u_channel4/... to scan_out_q[39]$_DFF_P_/D
    FLAT func fast hold inside: slack 0.1 ps
    FLAT func fast hold failing endpoints 5436
    FLAT shift fast hold worst: slack -102.0 ps from rst_n to g_spine[7].u_station0/reset_out_n$_DFF_P_/D
    FLAT shift fast hold crossing: slack -66.0 ps
    FLAT shift fast hold failing endpoints 3505

The partitions' registers see the clock 46.3 to 60.5 ps before the top's at SS and 29.1 to 54.7 ps at
FF (limit 47 ps), as before.

Timing ECO probe
----------------

``flow/dgb_top/timing_eco.tcl`` has still not run to its end. Its repair part, run alone on this route
through the flow's ``run`` target in a scratch flow variant (the script up to the end of its repair, then
timing reports), stopped in the setup repair after 81 iterations, with setup at -109.6 ps::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_spine\[6\].u_station1/u_dfi/_0553_/Y'
    and net 'channel_reset_n\[1\]' at grid (87495, 625005): found route to 2 pins, expected 12

A second try with a full ``global_route`` ahead of ``global_route -start_incremental`` stopped at the same
net: the global router skips every net that already has detailed wires (``Routed nets: 0``), so on a
routed database the repair has no global route to estimate a changed net that had detailed wires. The ECO therefore needs
another source of parasitics for the nets it changes (placement estimates, or buffers inserted at chosen
pins as the partition's ECO does) before it can run; hold repair, which comes after, was not reached.

With placement estimates in place of the route's parasitics (``estimate_parasitics -placement``), setup
read -166.2 ps and hold -173.1 ps before repair, far from the extracted -117.9 and -70.3 ps, and the
setup repair ended in a segmentation fault.

Sign-off run
------------

``make top-signoff TOP_TIMING_ECO=0 SIGNOFF_FLAGS="-j 5 --record"`` ran the whole of ``signoff`` on this
GDS and database in 6,821 s, while the flat timing, IR and ECO probes above ran beside it. A first start
without ``TOP_TIMING_ECO=0`` began the timing ECO, since the ECO stamp then differs, and was stopped
within two minutes. The verdict was ``SIGNOFF FAIL``, with 22 items passed, five open under their
pending rows, and drc, lvs and record failing only because their pending rows had nothing left to
cover. Those three rows are removed, and ``runs/signoff.csv`` now holds the top's 19 figures.

Against ``runs/top_route_05.rst``:

===========  ================================  ================================
Item         top_route_05 (two iterations)     top_route_06 (to the end)
===========  ================================  ================================
routing      26 of 30 items fail               5 of 6 pass; 7 M5 shorts (above)
drc          10 of 13 items fail               passes on 459 of the die's 2,294
                                               windows, which the command chose
lvs          37 shorts                         passes (partitions traced to
                                               their pins, not inside)
slack        setup -118.0 ps, hold -69.4 ps    setup -117.9 ps, hold -69.3 ps
             (1,745 endpoints at FF)           (1,735 endpoints at FF)
electrical   626 slew pins at SS               627 slew pins at SS; 5,090 PHY
                                               lane ports without a buffer
clocks       port skew up to 60.1 ps, clock    port skew up to 60.1 ps, clock
             slew 111.5 ps at 10 pins          slew 107.9 ps at 7 pins
ir           4.06% VDD, 4.44% VSS              4.06% VDD, 4.44% VSS
record       no figures for the top            19 figures written
===========  ================================  ================================

The drc item draws a fifth of the die's windows, so the seven M5 shorts, which lie inside the
partitions' outlines, were not necessarily among them; the lvs item traces the partitions to their pins
only. Both passes therefore say nothing about those seven spots.

Tried after this run, and taken back
------------------------------------

An M5 obstruction over each partition, 1 um in from its edges, was added to the global route step to
take that layer away from the top there. A global route of this run's tree database with it (over the
whole outline) reached zero overflow in 9 min 30 s, and the step itself then left setup at -61.2 ps at SS
after repair (a sideband input behind a 205 ps hold buffer) against -13.4 ps before. Detailed routing
made it worse: after its first two iterations (18,960 and 1,454 violations) it was down to 73 shorts by
iteration 6, every one of them on M5 against the new obstruction, at 48.2 to 49.6 um across (about
32 um across in the partition's own coordinates) on many sideband transmit nets::

    violation type: Short
        srcs: obstruction:  net:phy_sb_tx_data[86]
        bbox = (49.5360, 314.8690) - (49.5600, 314.9530) on Layer M5

So the sideband nets drop to M5 near that column of the partition at many heights, and M5 cannot simply
be closed there. Why they leave their M6 bands there was not found; the partition's M6 obstruction near
that column is the first place to look. The run was stopped there and the change reverted.

What is open
------------

- The timing ECO on the routed top, which needs another way to estimate the nets it changes (above).
  Until then the top misses setup at the station clock gate enables (-117.9 ps) and hold on port paths
  (-69.3 ps at FF, 1,735 endpoints).
- The seven M5 shorts, which need the sideband nets' drop to M5 near 32 um across each partition to be
  understood first.
- The 5,090 PHY lane ports without a buffer, the port register skew and the clock slew at seven
  register pins, and the trunk's balance against the partitions (level skew 46 to 61 ps at SS).
