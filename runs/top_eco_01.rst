Top ECO 01: timing ECO on the routed top of top_route_08
=========================================================

This run rewrote ``flow/dgb_top/timing_eco.tcl`` and tried it on a copy of the routed top of
``runs/top_route_08.rst`` (its ``6_final.odb`` and the flow's ``6_final.spef``, in the scratch flow variant
``eco_dev``). The script now gets through its repair and legalization, but its detailed route did not fit
in the 22 GB that the run was given, so ``TOP_TIMING_ECO`` stays 0.

Cause and fix
-------------

The old script ran ``repair_timing -setup`` on the routed database, which stopped with RSZ-0074, since
nothing had a global route to estimate a changed net from (``runs/top_route_06.rst``). The new script does
not repair setup. It reads the extracted parasitics over placement estimates, so that every net it changes
is estimated from placement, and it reads the flow SDC after them, so that the port budgets count from the
routed tree's mean clock arrival, as sign-off's do. The flow's written SDC keeps the reference pin of the
tree step and read hold at FF 18.6 ps worse (-91.1 against -72.5 ps). Then:

- ``repair_design`` with a 10% margin fixes the slew misses, most of them station outputs (``INVx1``) on
  about 100 um of spine wire (282 buffers, 502 cells resized).
- Each pin that misses hold at either corner gets up to four LVT delay cells (``HB1xp67`` to ``HB4xp67``)
  in front of it, as long as its setup slack at every corner stays above 30 ps. The PHY lane nets are do
  not touch and keep their misses.
- The 2,412 new and resized cells are legalized with every other cell locked, and the 4,636 nets on them
  lose their wires for the incremental route.

With the extracted parasitics read before ``global_route -start_incremental``, ``repair_design`` stopped
with ``[ERROR EST-0104] inconsistent parasitics state``; the incremental route now starts first.

Figures
-------

``flow/dgb_top/report_timing.tcl`` with the new ``DGB_REPORT_SPEF`` gives the routed top's timing at both
corners, by where the failing paths start and end. The "before" column is the routed top with the flow's
extracted parasitics, whose worst slacks equal those that the same session read with sign-off's SPEF. The
"after" column is the ECO's database after legalization, before routing, with the new and changed nets
estimated from placement: an estimate, not a routed result. Both read the flow SDC, in which scan_en and
test_mode are free, so they differ from sign-off's functional mode (hold at FF -74.0 ps over 1,519
endpoints on this layout).

=======================================  ===================  ====================
Check, class                             before               after (estimate)
=======================================  ===================  ====================
SS setup, all                            -207.3 ps, 197       -207.3 ps, 194
SS setup, ports into registers           -44.2 ps, 20         -9.2 ps, 17
SS setup, inside the top                 -207.3 ps, 176       -207.3 ps, 176
SS hold, all                             -57.3 ps, 42         +9.1 ps, 0
FF hold, all                             -72.5 ps, 1,321      -5.8 ps, 91
FF hold, ports into registers            -72.5 ps, 399        -3.0 ps, 2
FF hold, partition outputs to registers  -25.7 ps, 800        met
FF hold, inside the top                  -33.2 ps, 31         met
FF hold, ports into partitions           -33.8 ps, 91         -5.8 ps, 89
slew violations (any corner)             641                  9
=======================================  ===================  ====================

The ports into partitions are the PHY lane nets (do not touch) and ``test_mode``, which sign-off holds by
case analysis. The nine slew misses left are output port buffers at 324 to 333 ps. The worst setup path,
the station 1 gate copy enables of ``runs/top_route_08.rst``, is not touched by the ECO. One
``repair_design`` buffer (``wire30538``) moved 70.4 um in legalization; every other cell stayed within
7 um.

Detailed route
--------------

The script's part up to legalization ran in 3 min 13 s at 4.3 GB peak. Its detailed route, on 4 threads
with ``MALLOC_ARENA_MAX=4``, was stopped every time it passed 21 GB, always in its first iteration:

=============================================  ==================================  =========
Try                                            Stopped                             Peak
=============================================  ==================================  =========
the script, 4,636 nets without wires           before 10% of iteration 0           22.7 GB
6 nets, the others' guides removed             10% of iteration 0 (9 min 44 s)     21.5 GB
6 nets, one incremental step (``step_dr``)     10 min into the step                21.5 GB
6 nets, ``MALLOC_MMAP_THRESHOLD_=131072``      6 min into iteration 0              21.5 GB
6 nets, incremental step with 3-gcell workers  22 min into the step                21.4 GB
=============================================  ==================================  =========

The router's memory grows with the part of the die that its first iteration has visited, not with the
number of nets left to route. Pin access found an access point for every pin (no DRT-1231) on each try.
The full route of ``top_route_08`` reached 44 GB on 14 threads, so the ECO's route probably needs the
machine to itself as well.

Not run
-------

The detailed route, fill, final report, GDS and sign-off of the ECO database were not reached, so the
router's violation count and the routed slack are unknown. The retry after DRT-1231 in the script has never
run. The routed top has since been rebuilt (``runs/top_route_09.rst``); the ECO did not run on that
database.

Second try, on the routed top of top_route_10
---------------------------------------------

The same script ran by hand on the routed top of ``runs/top_route_10.rst``, with the steps of
``flow/top.mk``'s ECO branch in the flow variant ``timing_eco``, 14 threads and 14 heaps. For its first
hour a CI run and a partition sign-off ran beside it. ``flow/dgb_top/report_timing.tcl`` on the routed
top with the flow's extraction
(``build/dgb_top/routed_timing.rpt``)::

    slow  setup WNS    -67.3 ps  TNS      -3545.9 ps
    fast  hold  WNS    -16.4 ps  TNS       -161.9 ps
    fast  hold  partition to register       8 endpoints, worst     -2.3 ps
    fast  hold  port to register           29 endpoints, worst    -16.4 ps
    slew violations 100, capacitance violations 0

The script's repair and legalization, from its log::

    [INFO FLW-0951] after slew repair: 4 slew, 0 capacitance violations
    [INFO FLW-0952] 88 pins below 5.0 ps of hold, 88 padded with 88 delay cells
    [INFO FLW-0950] after hold padding: fast hold WNS 5.0 ps TNS 0.0 ps
    [INFO FLW-0953] 230 cells added or resized, the farthest moved 3.2 um (g_spine\[0\].u_station0/_0757_)
    [INFO FLW-0954] 422 nets routed again

This time the detailed route ran to its end, but it was not clean:

==========================================  =============  =============  ====================================
Route                                       Iteration      Time           Violations
==========================================  =============  =============  ====================================
first attempt                               0              30 min 13 s    2,782
first attempt                               1              24 min 52 s    148
first attempt                               2              stopped        DRT-1231
second attempt, after the retry             0              24 min 44 s    2,921
second attempt                              1 to 64        about 25 min   280, 242, then 132 to the end
==========================================  =============  =============  ====================================

In the first attempt's iteration 2, the router stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin g_spine\[5\].u_station0/dfi_wrdata_out\[213\]$_DFF_P_/SI does not have access point

The script's retry removed that cell's wires and started the route again. The restart cost another whole
route of the die, and the peak reached 47.6 GB. Of the 132 violations left (97 metal spacing, 17 cut
spacing, 14 shorts), 96 are between a supply net and a signal, and 67 of those involve the clock tree's
upper nets (``clknet_0_dgb_clock_tap_net_*``), mostly on M1 and M2. Those are the clock tree's nets, which
the ECO's repair leaves alone, so most likely the router moved them itself. It does so with neighbours
and clock trunks on a routed database. This was not traced net by net. The ECO
database is therefore not used. ``TOP_TIMING_ECO`` stays 0.

For the next try, the nets of every cell within a few um of a new cell lose their wires before the route,
as in the partition's stage, so that no restart is needed. The clock tree's nets are left out of the
route, for example as special nets in the way that ``signoff help closing`` describes for held wiring.
