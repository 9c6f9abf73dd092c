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
