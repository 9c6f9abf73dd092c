Top route 01: the wider floorplan through the tree and into routing
====================================================================

This run took ``dgb_top`` on its 303.2 x 734.56 um floorplan (spine 140.9 um, DFI band 58.56 um) from
synthesis through placement, the clock tree of ``runs/top_cts_02.rst`` and routing, on the views of the
signed-off partition (``runs/channel_route_03.rst``), at 4 threads (8 for routing), with the flow of
the commit that adds this record.

.. image:: img/top_route_01.png
   :width: 200
   :alt: placement density of dgb_top on the 303.2 x 734.56 um floorplan

The picture shows the placement's cell density (``make top-image``, copied from its output): the eight partitions, the DFI
band along the south edge, the station 1 strips beside the partitions and the router at the north
end.

Placement
---------

Placement repair left 41 setup endpoints at -166 ps, all at the ``scan_out`` ports. The router region
filled the north end of the spine, and global placement had pushed the scan outputs' inverters and port
buffers out of it, about 260 um down the spine (``_155_`` and ``output2343`` at y = 464 and 475 um for a
port at y = 734 um). ``pre_cts.tcl`` now moves the 310 north port cells next to their ports before the
tree, and the tree step legalises them.

::

    slow  setup WNS   -167.6 ps  TNS      -2141.4 ps
    slow  hold  WNS     20.0 ps  TNS          0.0 ps
    fast  setup WNS    -83.4 ps  TNS       -182.0 ps

Clock tree
----------

The partitions' trunk met its targets within -20 to -3 ps at the slow corner and -25 to +14 ps at the
fast one, with the registers' mean at 754 ps (slow). Repair after the tree, against port budgets at that
mean, gave::

    setup: 760 violating endpoints, 21 left, WNS -109.6 ps at g_spine[6].u_station0/u_wrdata_gate.u_icg/ENA
    hold:  8,452 violating endpoints, 10,959 buffers, WNS -166.9 ps at g_spine[7].u_station1/train_status[5]

The first attempt stopped in legalisation (``DPL-0036``): 62 hold buffers had gone onto PHY lane nets,
whose ports face their partition pins 2 um away with no rows between. Those 3,376 nets are now marked
do-not-touch before repair, so their hold misses stay.

The setup misses are the enables of station 0's write data clock gates. The enable comes from the
``dfi_wrdata_en`` ports (376 ps input delay) through an input buffer and an OR4 to the gate, whose clock
arrives about 200 ps before the registers' mean, since its gated subtree follows it::

    dfi_wrdata_en[24] (in)                       124.4  (34.5 fF of wire to its input buffer)
    input2195/Y (BUFx12f)                         65.4
    g_spine[6].u_station0/_0568_/Y (OR4x1)       155.9
    u_wrdata_gate.u_icg/CLK at 1506.8, setup 55.5           slack -117.9 ps

The hold misses left are on port paths into registers clocked late, mostly the north band's.

Global route
------------

A global route with one round of overflow removal on the tree's database
(``flow/dgb_top/global_route_probe.tcl``) gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3424472        555328           16.22%            12 /  1 / 826
    M3             4492670       2274180           50.62%             0 /  9 / 14852
    M4             3593372        510256           14.20%             7 /  0 / 7265
    M5             3955602       1563713           39.53%             1 / 14 / 19600
    M6             3102688        371937           11.99%             7 /  1 / 9577
    M7             3388994        791392           23.35%             0 / 12 / 30562
    Total         21957798       6066806           27.63%            27 / 37 / 82682

against 182,395 on the 260 x 700 um floorplan. The overflow now lies over the spine-side edges of the
lower pair's partitions and in the station 1 strips beside them, between y = 50 and 200 um, and hardly
in the middle of the spine.

The flow's global route (``GLOBAL_ROUTE_ARGS`` with ten rounds of overflow removal and
``-allow_congestion``) had not ended after 50 minutes: after nine rounds it took the non-default rule
off a clock net (``GRT-0273``) and started the rounds again. It was stopped. ``flow/dgb_top/route.mk``
now keeps the overflow after one round, skips the timing repair at global route and stops detailed
routing after four iterations, so that the top reaches a GDS whose violations the sign-off reports.

With that step (``flow/dgb_top/global_route.tcl``) global routing took 7 minutes and left 82,626 of
overflow. At its parasitics the top read::

    slow  setup WNS   -146.5 ps  TNS     -32238.4 ps
    slow  hold  WNS   -151.9 ps  TNS      -2992.9 ps
    fast  setup WNS     79.1 ps  TNS          0.0 ps
    fast  hold  WNS   -160.4 ps  TNS     -44745.9 ps

Detailed route
--------------

Detailed routing on 8 threads reached 20% of its first iteration after 15 minutes with 14,557
violations and 34.7 GB of memory, against 47 GB on the machine. At that rate the first iteration alone
would have taken over an hour, so the run was stopped. The top has no routed database, GDS or sign-off
run yet.

Flat timing
-----------

``scripts/flat_timing.sh`` linked both levels: the partition's sign-off layout with its extracted SS and
FF parasitics for each of the eight instances, and the top's global route database with parasitics
estimated from placement, clock nets at the platform's 51 ohm/um. It reported::

    FLAT func slow setup worst: slack -298.2 ps from scan_out_q[61]$_DFF_P_/QN to scan_out[61]
    FLAT func slow setup crossing: slack -136.2 ps from scan_in_q[25]$_DFF_P_/QN to u_channel3/...ring[16][3]$_DFFE_PP_/SI
    FLAT func slow setup inside: slack 62.6 ps
    FLAT func slow setup failing endpoints 544
    FLAT shift slow setup worst: slack 6218.7 ps
    FLAT func fast hold worst: slack -435.7 ps from phy_train_status[62] to g_spine[7].u_station1/train_status[6]$_DFF_P_/D
    FLAT func fast hold crossing: slack -344.9 ps from u_channel7/...encoded_data[252]$_DFF_P_/QN to scan_out_q[62]$_DFF_P_/D
    FLAT func fast hold inside: slack 0.1 ps
    FLAT func fast hold failing endpoints 7219
    FLAT shift fast hold worst: slack -445.6 ps, inside 3.1 ps, failing endpoints 4470

Inside the partitions the figures match the partition's own sign-off (setup +54.8 ps, hold +0.1 ps
there). The top's figures are not a sign-off view: its clock wires are estimated at the platform's
resistance, which the tree step replaced with M5's, and its layout is not routed. The worst crossing in
the functional mode runs from a chain end register at the north end to a partition's first scan flop,
through the flop's scan input, which the mode's ``scan_en`` of 0 does not switch off in the cell's
timing arcs.

Floorplan check
---------------

``make top-check-floorplan`` on the placed database passed the partition positions, the PHY gaps, the
channels between pairs (5.988 to 6.036 um), the port edges, layers and order, the free share of M6 over
each partition (93.4%) and the absence of top supply shapes there. It failed one check for every
partition it reached::

    FAIL m6_sideband_0: 203 sideband and training ports outside the free M6 bands

where ``top_place_03`` had passed it. The check was stopped by a 10-minute limit after channel 6's grid
check, so channels 6 and 7 have no sideband figure. Why the ports and the bands no longer agree (the
partition's abstract has changed since, and the partitions moved up by 34.56 um) was not looked into.

What is open
------------

- The floorplan and the buffers. In the overflowing cells between y = 50 and 220 um beside the lower
  pair, the congestion report names buffer nets without a design name (from hold and repair buffers)
  98,536 times and the station 0 to station 1 write data (``station0_wrdata``) 28,152 times, then
  station 1's own nets and the read data. The 14,657 hold buffers of placement and tree thus weigh
  more there than the buses. Fewer hold buffers (a lower mean clock arrival, so less variation on the
  port paths) and room for the lower pair's turn are the next things to try, judged at global route
  with no overflow before detailed routing starts.
- Station 0's clock gate enables (-110 ps), the north band's late registers, and the hold misses on port
  paths, as above.
- The sideband and training ports outside the partitions' free M6 bands.
