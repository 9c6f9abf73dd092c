Top clock tree 02: partition trunk, tree settings and the first global route
=============================================================================

These runs took the placement of ``top_place_08`` (260 x 700 um die) through the clock tree again, after
``top_cts_01`` had stopped in hold repair. They were made in a scratch copy of the tree and in
``build/dgb_top`` with the flow of this commit's parent plus the files named below. All figures are
placement parasitics with M5's resistance and capacitance on the clock nets (``pre_cts.tcl``), before
timing repair, at 4 threads.

Partitions on the macro tree
----------------------------

In ``top_cts_01`` the tree builder put the eight partition clock pins on its macro tree together with the
32 station clock gates, clustered four to a leaf across up to 316 um. The partition views carry their
insertion delay, so the builder balanced the gates against it and clocked them early. The partition pins
now leave the net before the tree is built (``pre_cts.tcl``) and get a trunk of their own
(``partition_clock.tcl``).

==========================================  ===========  ========  ===============  =========  =========
Tree                                        mean, slow   std dev   min to max       hold ends  setup ends
==========================================  ===========  ========  ===============  =========  =========
stock, partitions on the macro tree         814 ps       n/a       n/a              3,691      220
partitions detached                         600 ps       33 ps     550 to 785 ps    1,719      186
detached, repeaters every 100 um            543 ps       30 ps     497 to 719 ps    1,376      176
detached, repeaters every 60 um             562 ps       24 ps     522 to 724 ps    1,475      179
100 um, clusters of 20 within 30 um         544 ps       33 ps     494 to 705 ps    1,395      171
100 um, ``-balance_levels``                 543 ps       30 ps     497 to 719 ps    1,376      176
100 um, leaves over 40 um split in runs     584 ps       46 ps     497 to 721 ps    1,564      166
==========================================  ===========  ========  ===============  =========  =========

"hold ends" counts endpoints below zero hold slack at the fast corner and "setup ends" those below zero
setup slack at the slow corner, over the 13,369 register clock pins of the top. Repeaters every 100 um
(``CTS_BUF_DISTANCE``, now in ``flow/dgb_top/cts.mk``) cut the mean by 57 ps. The tree builder's own
spacing put a BUFx24 about every 30 um on the H-tree's upper levels. The other settings gave nothing,
and splitting the wide leaves made the spread worse, since the copies hang on the leaf's input net
and lengthen it. Neither was kept.

The latest registers are those of the north band (router, chain end registers, station 1 of channels 6
and 7), which the builder reaches through two more repeaters after the H-tree's last level: 379
registers were more than 48 ps after the mean at the fast corner. Moving their leaves to earlier nodes
of the tree overloaded those nodes and raised the mean by 30 ps; a trunk of their own to the north band
clocked them within 9 ps of each other but 330 ps after the others, since the port is 700 um away. Both
were dropped, and the north band stays late. This is listed as open.

Partition trunk
---------------

Each partition pin must see the clock earlier than the top's registers by the partition's mean insertion
delay, 204.7 ps at the slow corner and 133.9 ps at the fast one. The trunk's repeaters, 82 um apart, cost
about 0.7 ps a um of spine, so the north pair's pins get the clock at about 520 ps. The register tree's
roots therefore get delay buffers until the north pins meet their target, and every other branch is
padded to its own.

=========================================================  ===================  ===================
Trunk                                                      offset, slow         offset, fast
=========================================================  ===================  ===================
from the port, BUFx2 RVT pads, branch buffers at the pins  -16 to -5 ps         -55 to +20 ps
the same with BUFx2 LVT pads                               -21 to -4 ps         -47 to +10 ps
from the end of the port repeaters, branches at the tap    -17 to -5 ps         -19 to +9 ps
=========================================================  ===================  ===================

The offset is the pin's arrival minus its target. The pads' delay grows more from the fast to the slow
corner than the trunk's, so a balance at the slow corner leaves the most padded pins early at the fast
one. The last trunk starts where the tree builder's repeaters from the port end (y = 239 um), so the
partitions share those 160 ps with the registers, and it feeds the branch buffers at the tap, since two
branch inputs at the pins had slowed the trunk to about 1 ps a um. Its pads are LVT. The cost is the
register tree's mean of about 730 ps at the slow corner.

First global route
------------------

The first full run of the tree step (trunk from the port, 3,847 hold buffers, hold still unmet at 10,634
endpoints) went on to global routing, which was still removing overflow after 25 minutes (iteration 7 of 30) and was stopped. A global
route with one round of overflow removal (``flow/dgb_top/global_route_probe.tcl`` on ``4_cts.odb``) gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2319665        507206           21.87%            15 /  0 / 11867
    M3             3087631       1862520           60.32%             0 / 11 / 24103
    M4             2518210        531235           21.10%            12 /  0 / 30070
    M5             2921357       1431493           49.00%             0 / 17 / 34026
    M6             2444877        475564           19.45%            11 /  0 / 30267
    M7             2696168        897490           33.29%             0 / 12 / 52062
    Total         15987908       5705508           35.69%            38 / 40 / 182395

The overflow lay over the lower partitions beside the DFI band and at the foot of the spine. Each
channel's DFI ports sit under its own column, so the buses of the four west channels, about 2,100 wires,
must cross the spine's west edge inside the band, and the 24 um band has about 1,000 horizontal tracks
after the grid's share. M7 over the partitions does not help there: a vertical wire over a partition can
only turn where the partition's obstructions end. The band is now 58.56 um and the spine 140.9 um
(die 303.2 x 734.56 um), both steps of 4.32 um so that the partitions stay on the tracks.

What is open
------------

The north band's registers remain up to 170 ps after the mean. The register tree's mean of 730 ps at
the slow corner is set by the partitions' trunk, and the port budgets pay on-chip variation on all of
it, since OpenSTA credits no common path between a port's reference register and the capturing one.
