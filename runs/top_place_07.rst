Top placement 07: setup repair of every violating endpoint
===========================================================

This run repeated the setup and hold repair after placement of ``top_place_06`` on the same detailed
placement, with ``TNS_END_PERCENT = 100`` (now in ``flow/dgb_top/config.mk``), in the same scratch copy.

Timing after placement and repair
---------------------------------

::

    slow  setup WNS    -79.5 ps  TNS        -79.8 ps
    slow  hold  WNS     14.0 ps  TNS          0.0 ps
    fast  setup WNS    102.4 ps  TNS          0.0 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

======================================  ===================  ===================
Figure                                  top_place_06         this run
======================================  ===================  ===================
Setup WNS, slow                         -79.5 ps             -79.5 ps
Setup TNS, slow                         -385.5 ps            -79.8 ps
Failing endpoints, slow                 16                   3
Repair time                             about 4 min          5 min 38 s
======================================  ===================  ===================

The router-to-station paths pass, and only two ``scan_out`` ports still miss, by 0.22 and 0.04 ps. The
one real miss is unchanged to the tenth of a picosecond: repair did not touch the path from the router's reset register through its
reset tree and the port gate of ``cfg_rsp_valid``::

    u_router/reset_q$_DFF_P_/QN                      63.3
    u_router/_11664_/Y, _11674_/Y, _11815_/Y        251.6   reset tree, BUFx2 and BUFx3
    u_router/_11816_/Y (NOR2x1p5_ASAP7_75t_L)       336.6
    output2311/Y (BUFx2_ASAP7_75t_L)                461.3
    cfg_rsp_valid (out)                             521.5   442.0 required, -79.5 ps

The goal of -47 ps is therefore missed, at one endpoint, by 32.5 ps. Why repair leaves this path
alone was not found. The gate wants its own copy of the router's reset register beside the port,
driving nothing else. Inside the router module, synthesis would merge such a copy with ``reset_q``,
so the copy needs a module of its own. That change was not made in this session.

What was not checked
--------------------

No clock tree was built on this placement. No picture was saved.
