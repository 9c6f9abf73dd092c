Top placement 06: on the routed partition's views, DFI outputs unbuffered
==========================================================================

This run placed ``dgb_top`` at commit ``dce6297`` with two changes since made to the flow, in a scratch
copy of the repository: the DFI output ports have no port buffers (``flow/dgb_top/buffer_ports.tcl``),
and global placement is not routability driven (``GPL_ROUTABILITY_DRIVEN = 0`` in
``flow/dgb_top/config.mk``, passed on the command line in this run). It rests on the views of the
routed partition of ``channel_route_02``, before its timing ECO.

Two tries that failed
---------------------

With the DFI inputs and outputs both unbuffered, and again with only the outputs unbuffered, global
placement diverged. Routability-driven placement had inflated the cells by 125% and could not fit
them into the 24 um strip of channel 2's station 1::

     3320 |   0.1611 |  2.384837e+06 |   +0.02% |  1.55e+32 |  (station1_ch2)
    [INFO GPL-1012] Total routability artificial inflation: 9051.54 (+125.43%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The earlier placements had fitted with the inflation. What changed since is chiefly the partition's
abstract, with three M6 strap pairs in each gap and so fewer free M6 tracks over it; that this caused
the larger inflation was not tested. With routability-driven placement off, global placement
converged.

Timing after placement and setup repair of the worst tenth
----------------------------------------------------------

::

    slow  setup WNS    -79.5 ps  TNS       -385.5 ps
    slow  hold  WNS     14.0 ps  TNS          0.0 ps
    fast  setup WNS     96.7 ps  TNS          0.0 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

16 endpoints fail at the slow corner, all of them next to the north ports or on the router's links::

    u_router/reset_q$_DFF_P_/QN -> cfg_rsp_valid (output)                               -79.50
    scan_out_q[24]$_DFF_P_/QN -> scan_out[24] (output)                                  -51.84
    ... eleven more scan_out ports, from -46.29 to -0.04 ...
    u_router/header_q[29]$_DFFE_PP_/QN -> g_spine[1].u_station1/phy_train_ctrl[7]/D      -9.95
    u_router/request_data_q[5]$_DFFE_PP_/QN -> g_spine[0].u_station0/dfi_rddata_out[48]/SI  -3.29

The DFI outputs, the partitions' PHY outputs and the station paths all pass. The worst path runs
from the router's reset register through three buffers of its reset tree into the gate of
``cfg_rsp_valid`` and a BUFx2 port buffer::

    u_router/reset_q$_DFF_P_/QN                      63.3
    u_router/_11664_/Y, _11674_/Y, _11815_/Y        251.6   reset tree
    u_router/_11816_/Y (NOR2x1p5_ASAP7_75t_L)       336.6
    output2311/Y (BUFx2_ASAP7_75t_L)                461.3
    cfg_rsp_valid (out)                             521.5   442.0 required

Setup repair worked on 12 of the 122 violating endpoints (``TNS_END_PERCENT = 10``). At this count,
repair of all of them is affordable, and the next run sets it to 100.

What was not checked
--------------------

No clock tree was built on this placement. No picture was saved.
