Top placement 04: first placement on the partition's own views
===============================================================

This run placed ``dgb_top`` on the views of the routed partition (``runs/channel_route_01.rst``,
second run): its abstract with the M6 bands free, and its slow and fast timing views, each written in
a session of its own. The RTL now has the reset pipeline and the router's own copy of ``TRAIN_CTRL``,
and the registers at the ends of the partitions' chains. The flow now makes the top's own flops scan
flops and stitches chains 64 to 71 after global placement.

Two faults of the flow came up on the way
-----------------------------------------

The abstract carried the M6 reservation's routing obstructions as ``OBS``, so the floorplan took the
strap gaps for the free bands and put the sideband ports there. ``flow/dgb_channel/views.tcl`` now
removes the M6 obstructions before it writes the abstract, and only the partition's straps remain.

The power grid then stopped with ``PDN-0179`` at the west die edge::

    [WARNING PDN-0178] Remaining channel (0.5400, 185.0490) - (1.0080, 196.1370) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The sideband ports on M6 trimmed the core grid's M6 straps left of each west partition into stubs
0.47 um long. The M6 obstruction that keeps the core grid off each partition now runs on to the die
edge beside the partition's PHY edge (``flow/dgb_top/pdn.tcl``).

Figures
-------

Synthesis gave 40,439 cells of the kit and the eight partitions. 13,368 are flip-flops: 13,240 scan
flops of the top and the 128 plain registers at the chain ends. The estimate was 14,000 cells.

Timing after placement and setup repair of the worst tenth (``build/dgb_top/placed_timing.rpt``)::

    slow  setup WNS   -195.1 ps  TNS      -2366.1 ps
    slow  hold  WNS     18.4 ps  TNS          0.0 ps
    fast  setup WNS      4.5 ps  TNS          0.0 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

Against the -529.8 ps of ``top_place_03``, the reset paths from ``top_reset_q``, the readback of
``phy_train_ctrl`` and the scan paths of the partitions' chains are gone. 66 endpoints still fail.

Cause of the worst paths
------------------------

The worst paths start or end at station flops far from their stations::

    g_spine[6].u_station0/reset_out_n$_DFF_P_/QN -> ... seven wire buffers ... -> INV -> ... four wire
        buffers ... -> g_spine[6].u_station0/dfi_wrdata_sent_out$_SDFF_PN0_/D        -195.1
    g_spine[0].u_station1/u_cfg_req_buffer.in_ready (self loop through a 158 ps wire)   -72.2
    phy_sb_tx_ready[0] -> g_spine[0].u_station1/u_sb_tx_buffer.in_ready                 -108.5

Channel 0's station 1 lies beside its partition at y = 24 to 182 um, but its ready flops were placed
at y = 514 um, pulled toward the router. The scan swap runs after the floorplan script has put the
stations' cells into their regions, and it replaces every flop with a new instance, which belonged to
no region. ``flow/dgb_top/scan_insert.tcl`` now adds each scan flop to the region of the flop it
replaces.

The chain ends of chains 64 to 71 also failed (scan_out[68] -142.4 ps, scan_in[64] -109.3 ps): the
stitch put station flops in the DFI band next to the north ports. Each chain now begins and ends on
the northern flops nearest its own two ports (``flow/dgb_top/scan_stitch.tcl``).

The PHY lane outputs of the partitions miss by up to 25 ps against ideal clocks. They are expected to
close once the tree delivers the clock to each partition pin early by the partition's insertion delay.

What was not checked
--------------------

Hold was repaired but the tree was not built. The picture of this run was not saved. The next
placement, with the regions kept, is ``top_place_05``.
