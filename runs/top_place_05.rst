Top placement 05: regions kept, chain ends at the north edge
=============================================================

This run placed ``dgb_top`` with the fixes named in ``top_place_04``, on the same partition views, in a
scratch copy of the repository (``/var/cache`` build folder, not committed). Since then the flow has
these changes:

* ``flow/dgb_top/scan_insert.tcl`` adds each scan flop to the region of the flop it replaces.
* ``flow/dgb_top/scan_stitch.tcl`` begins and ends each of chains 64 to 71 on the northern flops nearest
  its own ports.
* ``flow/dgb_top/floorplan.tcl`` puts the registers at the ends of the partitions' chains
  (``scan_in_q``, ``scan_out_q``) in the router's region beside the scan ports.
* ``flow/dgb_top/floorplan_lib.tcl`` leaves the cells of a kept module out of other modules' fan-in
  logic. The router's region had claimed the inverter behind station 0's reset register of channel 6,
  and the inverters behind the ready registers of the stations' link buffers, and placed them halfway
  up the spine.
* ``flow/dgb_top/buffer_ports.tcl`` leaves the sideband and training ports without port buffers, which
  had gone to the nearest gap between pairs.

Timing after placement and repair
---------------------------------

::

    slow  setup WNS   -150.2 ps  TNS      -2362.1 ps
    slow  hold  WNS     12.8 ps  TNS          0.0 ps
    fast  setup WNS    -71.0 ps  TNS       -199.4 ps
    fast  hold  WNS     -0.0 ps  TNS         -0.0 ps

A first try with only the first two changes kept the stations' flops in their regions but still left
the claimed inverters in the router's region. It gave -164.0 ps and 505 failing endpoints. The
violating endpoints at the slow corner, against that first try:

============================================  ==================  ==================
Path                                          first try           this run
============================================  ==================  ==================
Station 0 reset of channel 6 to its flops     -164.0 ps, 6        none
Station 1 ready registers to the router       -117.1 ps, 159      none
Router to station 1                           -67.5 ps, 32        -7.4 ps, 3
Sideband ports to and from station 1          -112.5 ps, 192      none
Chain end registers to ``scan_out``           -114.1 ps, 25       none
Station 1 resets to sideband ports            -125.6 ps, 15       none
``cfg_rsp_ready`` into the router             -75.3 ps, 64        none
Station 0 to ``dfi_rddata`` ports             none                -150.2 ps, 37
Partition PHY outputs to their ports          -24.5 ps            -25.5 ps, 38
============================================  ==================  ==================

The spine, the router and the links now close at placement. Two kinds of path remain.

The ``dfi_rddata`` outputs of channels 0 and 1 miss through their port buffers, which the placer put
in the spine::

    g_spine[1].u_station0/dfi_rddata_out[176]$_DFF_P_/QN          56.7
    g_spine[1].u_station0/_0640_/Y (INVx8_ASAP7_75t_L)            72.6
    wire16252/Y (BUFx16f_ASAP7_75t_L)                            153.7
    output3729/Y (BUFx16f_ASAP7_75t_L)                           371.2   at (175.5, 285.9) um
    dfi_rddata[432] (out)                                        687.2   at (258.0, 0.0) um, -150.2 ps

Station 0's registers stand beside their ports in the DFI band, so ``flow/dgb_top/buffer_ports.tcl``
now leaves the DFI ports without port buffers as well, and the registers drive and receive them
directly. The band held 2,074 um2 of cells in its 6,214 um2, so it was not full.

The PHY lane outputs of the partitions miss by up to 25.5 ps with ideal clocks. The partition's views
give its clock-to-output from its own clock pin, so these paths close only if the top's tree delivers
the clock to each partition early by the partition's insertion delay.

What was not checked
--------------------

This run did not go on to the clock tree. No picture was saved.
