Top placement 03: stations and router kept as modules
======================================================

This run placed dgb_top with the flow as it now stands, and its database is
``build/dgb_top/placed.odb``. It rests on the scratch abstract of ``dgb_channel`` (a setup of 45 ps
and a clock-to-output of 290 ps at the slow corner, no clock insertion inside the partition), so
every slack below is an estimate until the partition's own views replace it.

What changed
------------

The run before this one kept the stations as modules through synthesis, because flat synthesis had
merged the eight stations' reset registers and ``top_reset_q`` into one flop per stage::

    g_spine[7].u_station0.reset_out_n$_DFF_P_/QN -> g_spine[2].u_station0.dfi_rddata_valid_out[0]   -1438.2

With the stations kept, the worst paths moved to registers that the regions had missed. The regions
then held only the registers next to the ports and the partition pins, so the ready registers of
the skid buffers, which face the router, were pulled up the spine::

    g_spine[1].u_station1/u_cfg_req_buffer.in_ready -> (same register)   -176.0

The router is now kept as a module too, and each region takes every cell of its station or router
instance, found from the registers next to the ports and pins. The router holds 11,358 of the
top's cells and its region is 50 um deep.

Figures
-------

Synthesis gave 39,867 cells: 13,176 flip-flops, 32 clock gates, the eight partitions, and the
router with 11,358 cells. Placement ran as follows.

======================================  ==========================================
Step                                    Result
======================================  ==========================================
Global placement                        6 min 53 s, routability inflation +192%
Cells moved off the partitions          234 after global placement, 4,512 after repair
Repair of slew and capacitance          16,921 buffers in 5,668 nets, 498 s
Detailed placement                      1 min 22 s, no failures
Setup repair (worst 10%)                8 min 32 s, WNS -727.9 to -530.2 ps
Instances after repair                  71,407
======================================  ==========================================

Timing of the placed database, with placement parasitics, ideal clocks, 5% derates, 28 ps of setup
and 10 ps of hold uncertainty (``flow/dgb_top/report_timing.tcl``)::

    slow  setup WNS   -529.8 ps  TNS     -72722.7 ps
    slow  hold  WNS     11.9 ps  TNS          0.0 ps
    fast  setup WNS   -346.3 ps  TNS      -8663.8 ps
    fast  hold  WNS      0.0 ps  TNS          0.0 ps

The goal of -47 ps is missed. The violating endpoints at the slow corner, by the kind of path, and
the run before for comparison:

==========================================  ==================  =================
Path                                        before (ps, count)  this run
==========================================  ==================  =================
Partition ``scan_out`` to north ports       -316.9, 48          -529.9, 49
Station 1 ``phy_train_ctrl`` to ports       -77.9, 14           -440.0, 48
``top_reset_q`` to router and stations      -11.2, 5            -436.1, 123
North ``scan_in`` ports to partitions       -172.7, 16          -202.6, 23
Skid buffer ready in station 1              -176.0, 176         -131.9, 256
``rst_n`` port to handshake registers       -372.8, 164         -32.5, 58
Station 0 to station 1 (spine)              -48.4, 15           none
Router to station 1                         -98.5, 26           none
Station 0 to DFI output ports               -149.3, 182         none
Sideband input ports to station 1           -162.7, 243         none
==========================================  ==================  =================

The spine itself closes: no path from station 0 to station 1, from station 1 to station 0, or
between the router and a station fails, and the farthest pair needs no third station on this
abstract.

Worst paths and their causes
----------------------------

``scan_out`` and ``scan_in`` (-530 and -203 ps). The partitions' chains run straight to the
``scan_`` ports at the north edge, up to 650 um away, and in the functional mode those ports have the
471 ps budget of every other port::

    u_channel1/scan_out[7] (dgb_channel)     312.1
    output5141/Y (BUFx12f_ASAP7_75t_L)       491.8
    scan_out[15] (out)                       758.9   data arrival, 442.0 required

A chain that begins and ends in a flip-flop of the top beside the north ports takes these paths
out of the functional mode. That belongs to the stitching of the top's chains, which is not done yet.

``phy_train_ctrl`` (-440 ps). The router reads ``TRAIN_CTRL`` back from the output port's net
(``.train_ctrl (phy_train_ctrl)`` in ``rtl/dgb_top.sv``), so each station's register drives a net
that reaches both the die edge and the router at the north end::

    g_spine[1].u_station1/phy_train_ctrl[3]/QN      95.6
    ... six wire buffers ...
    phy_train_ctrl[11] (out)                        929.0   data arrival, 489.0 required

This is a fault of the RTL: the router should keep its own copy of ``TRAIN_CTRL``.

``top_reset_q`` (-436 ps). One register of the top resets the router and, through
``port_reset_n = rst_n && top_reset_q``, the handshake registers of every station 1. ``rst_n``
enters at the south edge and the router sits at the north::

    top_reset_q$_DFF_P_/QN                          97.9
    _03_/Y (INVx13_ASAP7_75t_L)                    465.7
    ... eleven wire buffers and the AND ...
    u_router/cfg_req_ready$_SDFF_PN0_/D           1340.6   data arrival, 913 - setup required

This is a fault of the RTL's reset distribution. The router's reset wants a register of its own at
the north end, and the spec's rule that ``cfg_req_ready`` falls at the first edge at which ``rst_n``
is low asks for a path from the south edge to the north edge in 941 - 471 ps.

The skid buffers' ready registers in the stations of pair 0 (-132 ps) drive both their own
buffer's load enables and the router's ready input 600 um away, and repair of the worst tenth did
not split the local loads from the long wire.

Congestion and what was not checked
-----------------------------------

The congestion probe (``make top-congestion``) was not run on this placement, so the spine's
routing demand is not measured here.

Hold was not repaired at this stage, and no clock tree was built. The top's own scan chains are not
inserted. The partition's timing, insertion delay and M6 bands are those of the scratch abstract.

.. image:: img/top_place_03.png
   :width: 200px

The picture shows the placement density: the router at the north end, the station 1 strips beside
each partition, and the DFI band along the south edge.
