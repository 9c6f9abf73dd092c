Top clock tree 01: first tree, stopped in hold repair
======================================================

This run took ``dgb_top`` through placement and into the clock tree with the flow of ``top_place_05``
(DFI ports still buffered, routability-driven placement on, setup repair of the worst tenth), on the
views of the routed partition of ``channel_route_02``. It was the first run of the top's tree steps
(``make top-final``), and it stopped in them.

Placement
---------

::

    slow  setup WNS   -134.7 ps  TNS      -1756.7 ps
    slow  hold  WNS     13.7 ps  TNS          0.0 ps
    fast  setup WNS    -56.0 ps  TNS       -118.8 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

The misses were those of ``top_place_05``: the buffered DFI outputs and the partitions' PHY outputs.

Clock tree
----------

The tree builder found the 32 gated clocks of the stations, each with 256 sinks, and the eight
partition clock pins, whose views carry the partition's insertion delay (``max_clock_tree_path``
188 to 274 ps at the slow corner). It inserted 65 delay buffers to balance them. Repair after the tree
(``flow/dgb_top/post_cts.tcl``, the SDC read again for the port budgets) then gave::

    setup: 162 violating endpoints, 16 repaired, final WNS -210.0 ps at
           g_spine[0].u_station0/u_wrdata_gate.u_icg/ENA
    hold:  9,475 violating endpoints, 15,377 buffers inserted, final WNS -110.6 ps at
           g_spine[7].u_station1/train_status[2]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Two causes are visible. The clock gates of station 0 sit at the root of their gated branch, so their
clock arrives early, while their enable comes from the ``dfi_wrdata_en`` ports through an OR of four
bits against the port budget: the enable misses by 210 ps. And every input port has a minimum delay
of 0 against the registers' mean clock arrival, so each port register clocked later than the mean
needs hold buffers. Hold repair of the top's 9,475 endpoints ran past the 20% buffer limit. How the
endpoints divide between ports, scan paths and station paths was not read from this run.

What is open
------------

The top has no clock tree that completes. Before the next attempt, the station clock gates want
their enables registered or their gates placed at the leaves, and the hold of the port registers
wants either a tree that clocks them at the mean or a look at the ports' minimum delays against the
PHY's and controller's timing. Routing, GDS and the top's sign-off have not run.
