Top placement 08: within 5% of the period on the signed-off partition
======================================================================

This run placed ``dgb_top`` on the views of the signed-off partition (``channel_route_03``, after its
timing ECO), with the flow as committed alongside this record, in a scratch copy of the repository. The
one change since ``top_place_07`` is in the RTL: the router's ``cfg_`` port handshakes are gated by a
twin of its reset register (``rtl/dgb_reset_stage.sv``, instance ``u_router/u_port_reset``) instead of
by ``reset_q``, whose reset tree the gate had sat behind. The twin is a module of its own, kept through
synthesis, since synthesis merges two registers of the same input within one module. The bench passes
all nine runs at both levels with the change.

Timing after placement, setup repair of all violating endpoints and hold repair
---------------------------------------------------------------------------------

::

    slow  setup WNS     -3.1 ps  TNS        -15.2 ps
    slow  hold  WNS     13.4 ps  TNS          0.0 ps
    fast  setup WNS    106.6 ps  TNS          0.0 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

The goal of -47 ps (5% of 941 ps) is met. Setup repair took the 161 violating endpoints from -287.5 ps
to +0.1 ps; the 3,701 hold buffers inserted after it left nine endpoints between -3.1 and -0.4 ps::

    u_router/header_q[1] -> g_spine[0].u_station1/phy_train_ctrl[0]/D          -3.13
    g_spine[1].u_station1/train_status[0] -> u_router/response_q[0]/D          -2.61
    u_router/request_data_q[0] -> g_spine[1].u_station1/phy_train_ctrl[0]/D    -2.59
    u_channel0/phy_wrdata[128] -> phy_wrdata[128] (output)                      -1.84
    ... five more, down to -0.36 ...

``cfg_rsp_valid``, at -79.5 ps in ``top_place_07``, no longer appears among the failing endpoints.

==============================  ==============  ==============  ==============
Figure                          top_place_05    top_place_07    this run
==============================  ==============  ==============  ==============
Setup WNS, slow                 -150.2 ps       -79.5 ps        -3.1 ps
Setup TNS, slow                 -2,362.1 ps     -79.8 ps        -15.2 ps
Failing endpoints, slow         82              3               9
Hold WNS, slow / fast           12.8 / -0.0 ps  14.0 / 0.0 ps   13.4 / 0.0 ps
==============================  ==============  ==============  ==============

The placed top has 62,078 instances besides taps and fill, with the eight partitions among them.

.. image:: img/top_place_08.png
   :width: 200px

The picture shows the placement density: the router and the chain end registers at the north end,
the station 1 strips beside each partition, the DFI band along the south edge, and the partitions.

What was not checked
--------------------

No clock tree was built on this placement; the first tree (``top_cts_01``) stopped in hold repair.
Timing here uses placement parasitics with ideal clocks. The partition's PHY lane outputs still miss
by up to 1.8 ps before the tree.
