Top route 02: port cells at the ports, one hold repair, and the spine's empty middle
====================================================================================

This run took ``dgb_top`` on the floorplan of ``runs/top_route_01.rst`` (303.2 x 734.56 um) from placement
through the clock tree to a global route with one round of overflow removal, on the views of the
signed-off partition (``runs/channel_route_03.rst``), at 4 threads, with these changes to the flow:

- ``flow/dgb_top/port_cells.tcl``: after global placement each port's buffer, and for an output the
  inverter ahead of it, goes 2 um inside the core from its port (2,423 cells). Supply nets are skipped:
  a first try moved every buffer on the VDD and VSS nets too, off the die, and was stopped.
- ``flow/dgb_top/place_repair.tcl`` in place of the flow's post-placement repair: setup only.
- ``post_cts.tcl``: the hold buffers of the kit (``HB1xp67`` to ``HB4xp67``) are freed for the one hold
  repair after the tree, and ``dgb_clock::rehang_late_leaves`` feeds late leaves of the register tree from
  the partitions' trunk.
- ``report_timing.tcl``: the tree step's report uses M5's resistance on clock wires, as the tree step does.

.. image:: img/top_route_02.png
   :width: 200
   :alt: placement density of dgb_top in top_route_02

The picture is the placement's cell density (``make top-image`` on this run's placed database): dense
columns at both edges of the spine, an almost empty middle.

Why the changes
---------------

The global route of ``top_route_01`` was read net by net (its ``route.guide``, and each net's driver and
loads in its database). Of the 6,165 nets that crossed y = 100 um inside the spine, about 1,000 belonged
to DFI input ports whose port buffer global placement had put 100 to 180 um up the spine, out of the
DFI band: 381 port nets ran up to their buffer, 389 more through a repeater on the way, and 244 buffer
outputs ran back down to their station 0 register. Over the partitions, 220 PHY lane nets carried hold
buffers that the flow's post-placement repair had inserted with ideal clocks (3,694 ``HB4xp67`` in all),
placed in the DFI band and wired up over the partitions to their ports. Those lane nets also explain the
floorplan check's ``m6_sideband`` failure in ``top_route_01``: with a buffer between port and partition
pin, the check took the 119 lane ports of each channel for sideband ports.

The tree step's hold repair used ``BUFx2`` only (10,958 of them, 12 to 15 ps each), since the platform's
list of barred cells takes the kit's hold buffers too. The four latest leaves of the register tree, 93
router and station 1 registers at x = 216 um, y = 686 to 718 um, hung on an H-tree node at y = 362 um
through two repeaters and saw the clock up to 140 ps after the mean at the fast corner.

Results
-------

Placement (``make top-place``)::

    slow  setup WNS     -3.8 ps  TNS         -7.0 ps
    slow  hold  WNS     17.0 ps  TNS          0.0 ps
    fast  setup WNS    207.4 ps  TNS          0.0 ps
    fast  hold  WNS    -25.4 ps  TNS     -42232.9 ps      (ideal clocks, not repaired here)

against -167.6 ps of setup in ``top_route_01``. The floorplan check (``make top-check-floorplan``) passed
every item, ``m6_sideband`` of all eight channels included.

Clock tree: the late leaves got one feed buffer from trunk repeater 9 and ten pad buffers, and no leaf
was left more than 40 ps after the leaves' median (818.7 ps at SS)::

    [INFO FLW-0925] feed 1: 4 leaves near (217, 702) um from dgb_partition_clk_trunk_9, 2 buffers removed,
                    10 pad buffers, leaves at 603.2 ps before the pads, median 819.0 ps (slow)

Repair after the tree left setup at -28.8 ps on 16 endpoints (the training control bus from the router at
the north end to station 1 of pair 0) and hold at -70.6 ps, with hold TNS down from -214,457 ps to
-15,946 ps. It placed 10,880 ``HB4xp67`` and 206 ``BUFx2``: the hold buffer count stayed, each buffer
now gives about 45 ps in place of 12 to 15. The hold paths are the DFI inputs (5,297 buffers in the band)
the partitions' outputs into station 1 (4,992) and the router (633). A partition output leaves its pin
about 170 ps after the pin's clock, and the station 1 register is clocked on the register tree, which
shares only the port repeaters (100 ps) with the partition trunk, so 5% variation on both branches
costs about 40 ps that common-path credit does not return.

Global route, one round (``flow/dgb_top/global_route.tcl``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3424597        440902           12.87%            10 /  0 / 114
    M3             4492670       2103614           46.82%             0 /  8 / 5962
    M4             3593372        351470            9.78%             5 /  0 / 2631
    M5             3955602       1186703           30.00%             0 /  9 / 11742
    M6             3102688        227861            7.34%             7 /  0 / 4184
    M7             3388994        463582           13.68%             0 /  9 / 19770
    Total         21957923       4774132           21.74%            22 / 26 / 44403

Overflow fell from 82,626 to 44,403. It lies where it lay: beside pair 0, from y = 60 to 180 um, over the
spine-side 20 um of the lower partitions and in the spine's edge columns. The vertical demand of the
route guides, per 20 um column at y = 100 um, in hundreds of gcell lengths (capacity from the track pitches and the layer
adjustment of 0.25, grid not subtracted: about 146 on M3, 109 on M5 and 82 on M7)::

    column x (um)   60-80  80-100  100-120  120-140  140-160  160-180  180-200  200-220  220-240
    M3                  1     145      124       67       31       57      120      146       19
    M5                 26     104       88       15        1        2       82      104       33
    M7                 36      69       31        0        0        0       16       69       50

The middle of the spine carries almost nothing on M5 and M7. The nets in the overflowing cells over the
partitions are mostly read data repeaters in the spine's edge columns driving station 0 registers in the
band below the partitions, and write data from those registers up to the repeaters. Station 0 of channels
0 to 3 sat under the partitions, beside its ports, and the buses of those channels turned into the spine
at its edges. The repeaters that repair put along those L-shaped routes were legalized into the edge
columns, which pins the vertical wires there.

At global-route parasitics the top read setup -150.5 ps at SS (PHY sideband ready inputs into station 1
skid buffers of channel 7, and a station 1 reset register to ``phy_sb_tx_valid[0]``) and hold -76.9 ps at
FF.

What followed
-------------

Station 0 of each channel moves into a lane of the spine's width inside the DFI band, in the order of the
south ports, so that the buses leave the band straight up their own lanes (``runs/top_route_03.rst``).
