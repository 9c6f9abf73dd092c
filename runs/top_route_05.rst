Top route 05: layer adjustments, and a first routed top
=======================================================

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
the 15 cores.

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
