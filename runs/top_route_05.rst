Top route 05: layer adjustments, and a first routed top
=======================================================

.. image:: img/top_route_05.png
   :width: 200
   :alt: signal and clock wires of dgb_top on M2 to M7 after two detailed routing iterations

The picture shows the signal and clock wires on M2 to M7: the spine's buses on M7 along both edges of the
spine, the sideband and training buses on the free M6 bands over the partitions, and the DFI band at the
foot.

This run took ``dgb_top`` from the placement of ``runs/top_route_03.rst`` through the clock tree, the
global route and two iterations of detailed routing, on the views of the signed-off partition, with the
flow of the commit that adds this record (4 threads, 8 for routing). The tree step reran with the
committed flow and gave ``top_route_03``'s figures exactly (setup -163.0 ps at SS, TNS -28,712.2 ps,
hold -49.4 ps at FF). The one change before routing is the global route's layer adjustments.

Layer adjustments
-----------------

The platform derates every routing layer by 0.25. With that, the spine's long vertical buses went to M3
ahead of M5 and M7, and detailed routing's first iteration left 20,559 violations, most of them on M2
and M3 where the cells' pins are reached. ``flow/dgb_top/global_route.tcl`` now derates M2 and M3 by 0.5,
M4 and M5 by 0.25, and M6 and M7 by 0.1. The last overflow of earlier routes sat on the sideband buses
over the partitions, which have only the free M6 bands there, so the upper layers give up less.

Global route demand, in gcell edges:

=====  ==================  ==================
Layer  top_route_03        top_route_05
=====  ==================  ==================
M2     468,302 (13.7%)     362,674 (16.0%)
M3     2,141,067 (47.7%)   1,470,660 (49.3%)
M4     364,900 (10.2%)     448,625 (12.5%)
M5     1,343,615 (34.0%)   1,547,469 (39.1%)
M6     160,223 (5.2%)      249,773 (6.3%)
M7     266,278 (7.9%)      748,696 (16.9%)
=====  ==================  ==================

The route reached zero overflow after 12 rounds in 9 min 1 s (13 rounds and 6 min 37 s before), with
2,906,490 um of wire against 2,851,537 um. Setup before repair read -207.2 ps at SS (-150.7 ps before).
Repair on the route's parasitics inserted 285 buffers in 478 nets for slew and left::

    slow  setup WNS    -13.4 ps  TNS        -29.2 ps
    slow  hold  WNS    -59.8 ps  TNS       -974.6 ps
    fast  setup WNS    154.5 ps  TNS          0.0 ps
    fast  hold  WNS    -72.5 ps  TNS     -23427.8 ps

The setup misses are a station 0 clock gate enable from station 1 (channel 6, -13.4 ps) and a PHY
sideband input into station 1 (-13.0 ps). The worst hold path is ``cfg_rsp_ready`` into the router's
response buffer, as before.

Detailed routing
----------------

The layer adjustments moved a third of M3's demand, but detailed routing took almost as long:

=============================  ==================  ==================
Iteration 0, 8 threads         top_route_03        top_route_05
=============================  ==================  ==================
Time                           1 h 58 min          1 h 40 min
Violations at its end          20,559              17,709
M2 violations                  8,591               7,099
M3 violations                  5,615               3,238
Peak memory                    39.4 GB             39.6 GB
=============================  ==================  ==================

Its time follows the wire rather than the violations. The partition's first iteration took 7.5 min for
262,000 um of wire on 8 threads, and the top has 11 times the wire and took 13 to 16 times as long.
The memory is mostly the allocator's: during the iteration the router held 354 thread heaps of 64 MB
with 23.1 GB resident, against 8.4 GB on the main heap, so the thread count is bound by memory and not by
the 15 cores. The partition's first iteration alone, from its global route database, took 14 min 41 s
on 4 threads at 10.5 GB peak, against 7 min 33 s on 8 threads at 12.2 GB, so the memory grows much
less than the thread count there; a run of the top on more threads was not tried.

A full route of 64 iterations would not end within a session, so the flow now takes the last iteration
from ``TOP_ROUTE_ITERATIONS`` (``flow/top.mk``, default 64). With another value the routed database
goes to the final report and the GDS without antenna repair and without the timing ECO, both of which
route again. This run used ``make top-final TOP_ROUTE_ITERATIONS=1``; the router counts its last
iteration from 0, so it ran two.

The second iteration took 2 h 1 min and ended with 1,249 violations, at 40.9 GB peak::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     27      0     37      0      6      0     15
    EOL                  0     54      0      7      0     15      0      5      0      1      0
    Metal Spacing        0     12      0    171      0     17      0      6      0      5      0
    Recheck             14    241      0    168      0     17      0      0      0      0      0
    Short                0     26      1     25      0     11      0     13      0      5      0
    eolKeepOut           0    243      0     41      0     50      0     13      0      3      0

    Total wire length = 2748966 um
    Total number of vias = 715447

Of those 1,249, 353 lie in the DFI band (y below 50 um) and 489 in the north band above the upper pair
(y above 650 um); across x, 685 lie within 25 um of the spine's two edges, where the partitions' pins are
reached on M4.

The routed database then went through the flow's fill, final report (OpenRCX extraction, 81,060 nets)
and the GDS with the partitions' GDS merged in. The flow's own IR analysis in the final report read
1.46% on VDD at SS. ``make targets`` on it::

    TARGETS dgb_top: 71505 cells, 13560.4 um2 of cells on 113265.2 um2 of free rows, utilization 12.0%
    TARGETS dgb_top: SLVT 0 (0.0%), LVT 24585, RVT 46920

The scan flush through all 72 chains passed on this database (``make top-scan-flush``).

Sign-off run
------------

``signoff run signoff/dgb_top.toml -j 4`` ran in full on this GDS and database. A first try at ``-j 6``
was stopped by the kernel when the sign-off process reached 30 GB while another router run was on the
machine; the second ran alone. Items that pass now and were open before: structure, crossings, equiv,
rtl, placement, macros, grid, power, parasitics, corners and antenna (the kit has no antenna rules).
What fails:

======================  ==========================================================================
Item                    Figure
======================  ==========================================================================
slack                   setup -118.0 ps at SS, 187 endpoints (station 0 read data clock gate enable
                        of channel 6, from station 1); output setup -59.1 ps (``phy_sb_rx_ready[6]``);
                        hold -69.4 ps at FF, 1,745 endpoints (``rst_n`` into station 0's reset
                        register)
electrical              626 pins over the 320 ps slew limit at SS (worst 487 ps); 5,090 PHY lane
                        ports reach partition pins without a buffer
clocks                  port register skew 57.8 to 60.1 ps against 47.05 ps; clock slew 111.5 ps at
                        TT at 10 register pins against 60 ps
lvs                     37 shorts, from the router's violations left
ir                      4.06% on VDD and 4.44% on VSS at the 50 um bumps (limit 2%), worst inside
                        ``u_channel4`` and ``u_channel0``
gatesim                 every run, at cycle 1 (below)
routing                 26 of 30 items, the router's violations by rule and layer (for example 246
                        end-of-line keep-out on M2, 37 cut spacing on V4)
======================  ==========================================================================

The drc item ran the deck on 459 windows of the die in about two hours and failed 10 of its 13 items,
on rules that stock blocks do not break (for example 24 of M4.S.2 and 14 of M4.AUX.3),
from the router's violations. The levels item passed. The run ended ``SIGNOFF FAIL`` after
7,270 s, with record open, since the top has no row in ``runs/signoff.csv``.

Every gate-level run failed at cycle 1 with ``cfg: response ... with no request outstanding``. The
netlists start from random or all-ones state, and in cycle 1 the router's response register still holds
that state, one cycle before the specification (``doc/interface.rst``, Resets) requires
``cfg_rsp_valid`` to be 0. The bench's link check already skipped cycle 1, but its configuration
monitor took the handshake. The monitor now skips cycle 1 as well; with that, ``--only bench,gatesim``
passed every gate-level run on the synthesis and final netlists, and the partition's bench passed
again.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off layouts and extracted parasitics of both levels::

    FLAT func slow setup worst: slack -118.0 ps from g_spine[6].u_station1/u_dfi/dfi_rddata_valid_out[1]$_SDFF_PN0_/QN
                                to g_spine[6].u_station0/u_rddata_gate.u_icg/ENA
    FLAT func slow setup crossing: slack 13.8 ps
    FLAT func slow setup inside: slack 62.5 ps
    FLAT func slow level mean: top 680.9 ps over 13369 registers
    FLAT func fast hold worst: slack -102.7 ps from u_channel4/u_wr_side.u_wr_path.u_input.g_delay[3].data_q[159]$_DFF_P_/QN
                               to scan_out_q[39]$_DFF_P_/D
    FLAT func fast hold inside: slack 0.1 ps
    FLAT func fast hold failing endpoints 5449

At SS the partitions' registers see the clock 46.3 to 60.6 ps before the top's (two of eight within the
47 ps limit), at FF 29.1 to 54.7 ps (six within). The worst hold paths cross from a partition into the
top's chain end registers, where the partition's early clock counts against hold. On the partition's
views, sign-off's worst hold is -69.4 ps, on a port path. The shift mode was not run flat.

What is open
------------

- Detailed routing to the end, then antenna repair and the timing ECO (``flow/dgb_top/timing_eco.tcl``,
  still not run). At 3 h 41 min for two iterations on 8 threads, a full route and the ECO do not fit in
  one session as the router stands; fewer repeaters and hold buffers, or more threads within the
  memory, come first.
- The trunk's balance: a change that balances the partitions' pins on mid-way arrivals stopped the
  incremental global route (GRT-0228, ``runs/top_route_04.rst``). A run of the global route step on it
  in a scratch copy found the negative usage at a gcell edge in the spine beside ``u_channel7``; routing
  the whole design again after repair in place of the incremental route ended without error but left
  setup at -162.6 ps, so neither change is in the flow.
- IR drop of the top's grid into the partitions, the 5,090 unbuffered PHY lane ports, the clock gate
  enables, and hold on port paths.
