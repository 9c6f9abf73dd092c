Top route 03: station 0 in lanes, a global route without overflow, and detailed routing
========================================================================================

This run took ``dgb_top`` from the floorplan to detailed routing on the 303.2 x 734.56 um die, on the
views of the signed-off partition (``runs/channel_route_03.rst``), at 4 threads (8 for detailed
routing), with the flow of the commit that adds this record. Against ``runs/top_route_02.rst`` it
changes the floorplan, the placement of hold buffers and the global route step.

.. image:: img/top_route_03.png
   :width: 200
   :alt: placement density of dgb_top in top_route_03

The picture is the placement's cell density: the eight station 0 lanes across the spine's width in
the DFI band at the foot, and the cells of the spine spread wider than in ``top_route_02``.

Station 0 in lanes
------------------

``top_route_02`` left the middle of the spine almost empty on M5 and M7 while the edge columns
overflowed onto the lower partitions. Station 0 of channels 0 to 3 sat under the partitions, beside
its ports, so those buses turned into the spine at its edges and their repeaters lined the edges.
``floorplan.tcl`` now gives station 0 of each channel a lane of the spine's width in the DFI band,
17.1 um wide, in the order of the south ports (0, 2, 4, 6, 7, 5, 3, 1 from the west). The buses leave
the band straight up their lanes, and the shift from the ports to the lanes stays on the short
register inputs and outputs inside the band.

Global route with one round of overflow removal, same flow otherwise:

=============================  ==================  ==================
                               top_route_02        top_route_03
=============================  ==================  ==================
Overflow, total                44,403              469
M7 overflow                    19,770              184
M7 demand                      463,582             262,158
Total demand                   4,774,132           4,749,990
=============================  ==================  ==================

With the flow's 30 rounds of overflow removal, the route of ``top_route_02``'s own tree database also
reached zero overflow, after 15 rounds and 16 minutes (a global route run in a scratch copy); the lanes
reached it after 13 rounds and 6 minutes, with less wire.

Hold buffers at the wrong end
-----------------------------

The first tree step on the lanes ended at -284.6 ps of setup at SS. The worst paths came from the PHY
sideband inputs, whose ports lie on the die edge beyond the partition::

    phy_sb_rx_data[27] (in)                                  40.6   1275.6
    g_spine[0].u_station1/hold25112/Y (HB4xp67)   21.5 fF   309.6   1585.2   slew 504 ps
    g_spine[0].u_station1/hold24088/Y (BUFx2)               170.2   1755.5

Hold repair puts its buffers at the driver's end of a net, so the delay cell drove the whole wire
across the partition. ``flow/dgb_top/hold_cells.tcl`` now moves each chain of hold buffers beside the
loads at its end after the repair (1,599 buffers in this run), and the setup misses after the tree fell
to -163.0 ps. The rest of those came from the chain end registers at the north end, whose 600 um wires
to the partitions' ``scan_in`` pins were left unbuffered with 1.75 ns of slew, since the partition's
views set no transition limit on its inputs.

Global route step
-----------------

``flow/dgb_top/global_route.tcl`` now routes with up to 30 rounds of overflow removal and stops on any
overflow left, then repairs slew and setup on the global route's parasitics, with the library's limit of
320 ps applied to every pin, and routes the changed nets incrementally. A first version also repaired
hold there and was stopped: against the incremental route, hold repair took about 16 s an iteration on
4,128 endpoints. Hold is repaired once after the tree, and what is left after routing goes to a timing
ECO on the routed database.

::

    [INFO GRT-0303] Global routing runtime = 00:06:06      (zero overflow after 13 rounds)
    [INFO RSZ-0034] Found 494 slew violations.
    [INFO RSZ-0038] Inserted 238 buffers in 400 nets.
    [INFO RSZ-0094] Found 889 endpoints with setup violations.

=========================  ===============  ===============  ===============
Stage                      setup WNS, SS    setup TNS, SS    hold WNS, FF
=========================  ===============  ===============  ===============
placement                  -17.7 ps         -26.0 ps         -25.3 ps (ideal)
clock tree, repaired       -163.0 ps        -28,712.2 ps     -49.4 ps
global route, before       -150.7 ps                         -72.7 ps
global route, repaired     -10.9 ps         -12.7 ps         -72.7 ps
=========================  ===============  ===============  ===============

The two setup misses left are clock gate enables (``u_wrdata_gate`` of station 1, channel 7, and
``u_rddata_gate`` of station 0, channel 6). The hold misses are port paths: the PHY training status
inputs into station 1, ``cfg_rsp_ready`` into the router and ``rst_n`` into station 0's reset register.

The floorplan check (``make top-check-floorplan``) passed every item on this run's placed database.

Detailed routing
----------------

Detailed routing of the global route database (``make top-final``, 8 threads) took 1 h 58 min for its
first iteration and ended it with 20,559 violations, at 36 to 39 GB of memory::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    168      0   1083      0     97      0     12      0
    EOL                  0    571      0    323      0    162      0     29      0      2      0      0
    Metal Spacing       15    360      0   1357      0    213      0    230      0      6      0      0
    Recheck             17   2998      0   2078      0    979      0    415      0     92      0      9
    Short                0   1386     79    892     54    194    117   1203     24    169     17      5
    eolKeepOut           0   3276      0    965      0    758      0    165      0     39      0      0

    Total wire length = 2708606 um, vias 739244

Most of them are on M2 and M3, where the station cells' pins are reached. The later iterations were still
running when this record was written; the routed database, the timing ECO, the GDS and the top's sign-off
run are not in this record.

Flat timing
-----------

``scripts/flat_timing.sh --corner slow`` linked the partition's sign-off layout with its extracted SS
parasitics in all eight instances and this run's global route database, whose parasitics it estimates
from placement. It now estimates clock wires with M5's resistance, as the tree step does; with the
platform's 51 ohm/um the top's registers read 160 ps later (mean 916.9 ps) and setup -149.1 ps. The
script also compares each partition's mean register arrival with the top's own (within 5% of the
period, 47 ps)::

    FLAT func slow setup worst: slack -41.5 ps from u_router/header_q[1]$_DFFE_PP_/QN
                                to g_spine[0].u_station1/phy_train_ctrl[1]$_SDFFE_PN0P_/D
    FLAT func slow setup crossing: slack 9.3 ps
    FLAT func slow setup inside: slack 62.5 ps
    FLAT func slow setup failing endpoints 25
    FLAT func slow level mean: top 756.8 ps over 13369 registers
    FLAT func slow level skew u_channel0: slack -23.1 ps, its 6329 registers -70.1 ps from the top's mean
    ...
    FLAT func slow level skew u_channel7: slack -26.5 ps, its 6329 registers -73.5 ps from the top's mean

All eight partitions see the clock 68 to 74 ps before the top's registers. The trunk's balance
(``dgb_clock::balance``) compares a pin's late arrival, with the SDC's 5% late derate, against a target
that is the registers' mean midway between early and late, less the partition's insertion delay. The
pins therefore stop about 5% of their arrival short, some 25 ps. In the flat run the pin of
``u_channel0`` sees the clock at 523.9 ps (late), against 546.8 ps in the tree step's own log, and the
partition's tree takes 195 ps (late) from the pin to its registers, against the view's 204.7 ps. An
early partition makes hold from its outputs into station 1 harder, which is where 4,992 of the hold
buffers of ``top_route_02`` stood. The fast corner and the shift mode's hold were not run on this
database.

What is open
------------

- Detailed routing time. At 71,468 cells, with about 15,500 repeaters and 10,873 hold buffers, the first
  iteration alone takes two hours on 8 threads. Fewer hold buffers (a shorter register tree, or more
  common path between the partitions' trunk and the registers) and fewer repeaters would shorten it.
- Hold on port paths after routing (-72.7 ps at FF at global route) for the timing ECO.
- The trunk's balance should compare the pins' arrival midway between early and late, as the registers'
  mean is taken, and the partition's insertion delay as the flat run sees it; then the tree step again.
- The two clock gate enables at -10.9 ps.
