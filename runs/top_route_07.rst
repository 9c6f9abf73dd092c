Top route 07: closed abstract, band ports, clock gate copies and sideband port buffers, to global route
=======================================================================================================

This run rebuilt both levels from synthesis on a new machine, with the changes that
``runs/top_route_06.rst`` called for, and took the top as far as the repair after global routing. It
has no detailed route, GDS or sign-off run of the top: the repair stopped on a global router error
(GRT-0228) in every variant tried, as described below.

Partition
---------

``make channel-views`` rebuilt ``dgb_channel`` from synthesis to its timing views in about 50 minutes
(8 threads). The abstract now closes M1 to M5 over the partition but for 1 um strips along its pin
edges (``flow/dgb_channel/views.tcl``, FLW-0960: 5,466 obstructions replaced by one a layer).
``signoff run signoff/dgb_channel.toml -j 4`` on the rebuilt partition, without ``--record``::

    PASS  gatesim      18 of 18 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1081 s
        note: survivor 90 (control): rtl/dgb_rd_fifo.sv:65: u_rd_path.u_fifo.entries_held stuck at 0
        note: survivor 101 (control): rtl/dgb_regs.sv:114: u_regs.cfg_rsp_valid stuck at 1 in 'if (!rst_n) begin', in the logic of u_regs.response_shown_q
        note: survivor 106 (control): rtl/dgb_regs.sv:54: u_regs.rsp_ready_q stuck at 1
    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutants item passes with three surviving control mutants as notes; they are the ones that the README
lists under known weaknesses. All 18 figures that ``runs/signoff.csv`` holds for
the partition came out the same in this run's ``report.json``, five of them differing only in rounding
(for example power 48.3491 mW, wire 200,584 um): the partition rebuilds exactly on a new machine.

Top: what changed
-----------------

- Sideband ports only in M6 gaps of 5 um or more between the partition's M6 shapes, 0.5 um from a
  band's edge (``flow/dgb_top/floorplan_lib.tcl``).
- Each of the 32 station clock gates split into copies of 32 registers each (224 copies, FLW-0970,
  ``flow/dgb_top/clone_gates.tcl``, sourced before the tree).
- A port buffer on each of the 672 sideband and training ports, moved after global placement to the
  centre of its station loads (inputs) or beside its driver (outputs) (FLW-0932,
  ``flow/dgb_top/buffer_ports.tcl`` and ``flow/dgb_top/port_cells.tcl``). In ``top_route_06`` 90 of these
  ports reached station logic without a buffer. The placement that ran printed the count as FLW-0931;
  the message number was changed afterwards, since ``hold_cells.tcl`` uses 931.

Two variants ran from the same synthesis and floorplan: A with all of the above, B without the
sideband port buffers.

Top: results
------------

Timing from ``flow/dgb_top/report_timing.tcl`` (A) and from the global route step's own report before
repair (A and B), slack in ps::

    A placed, placement parasitics   slow setup   -1.8   fast hold -25.3
    A tree, placement parasitics     slow setup -124.4   fast hold -42.1 (TNS -17,661.7)

    Global route, before repair     setup (SS)   hold (FF)   overflow   cells
    B, no sideband port buffers       -249.8       -96.1        0       72,869
    A, sideband port buffers          -136.8       -54.7        0       73,390

Both global routes reached zero overflow (A: 4,841,897 of 19,169,823 resources, 25.26%). The port
buffers beside the stations took 113 ps off the worst setup path and 41 ps off the worst hold path
before any repair.

After the tree (A), the 438 setup endpoints below zero start mostly at ports: ``phy_sb_tx_ready``
(233), ``rst_n`` (65), ``cfg_rsp_ready`` (64, into the router's response skid buffer) and
``cfg_req_valid`` (34). Worst::

    scan_in_q[10]$_DFF_P_/QN (dgb_channel) u_channel1/scan_in[2] (dgb_channel)                 -124.43
    cfg_rsp_ready (input)   u_router/u_response_buffer.out_data[31]$_DFFE_PP_/D                -123.73
    g_spine[4].u_station1/u_dfi/reset_out_n$_DFF_P_/QN  phy_sb_rx_ready[4] (output)            -117.83
    rst_n (input)           g_spine[1].u_station0/dfi_retry_stall_out$_SDFF_PN1_/D             -113.13

The clock gate copies do not clear the enables: the worst copy enable reads -87.4 ps after the tree
(``g_spine[6].u_station1/u_dfi/u_wrdata_gate.u_icg_copy7/ENA``, from station 0 in the DFI band). That
path is a wire up the spine, not the gate's early clock alone; the copies stay in the flow, but their
gain has not been measured against a run without them.

Repair after global routing
---------------------------

``flow/dgb_top/global_route.tcl`` repairs on global-route parasitics inside an incremental route. In
both variants the incremental route stopped during setup repair::

    B   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (300, 166) usage=65535 limit=3300
    A   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (282, 172) usage=65530 limit=3300

A had reached -93.0 ps (435 endpoints) at iteration 137 of setup repair when it stopped, with a clock
gate copy enable in station 1 of channel 7 as its worst endpoint. A third try, C, ran A's tree database
with the 672 sideband and training port nets marked do-not-touch during the repair (a change to
``global_route.tcl`` that is not kept): repair_design took 203 s, setup repair held at -92.97 ps
(447 endpoints) from iteration 137 on, and at iteration 154 the route stopped with the same error at
the same edge, (282, 172). So the port nets are not what the repair was changing there. The same error stopped the
incremental route of ``top_route_04``. It was not seen with ``top_route_05``'s placement; the net that
the repair was changing when it stopped was not found.

Next: find the net at gcell (282, 172) (repair with a smaller iteration budget and a dump of the
incremental route's edges), or repair on placement parasitics and route the whole design again after
it; then detailed routing, which needs about 2 h 10 min on 14 threads.

The top's databases of this run stay outside the repository, in ``build/dgb_top`` (A, tree database)
on the machine that ran it. No layout picture is committed with this record, since no stage past the
tree completed.
