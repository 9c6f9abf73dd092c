Top route 08: repair after global routing without buffer removal, then detailed routing
=======================================================================================

.. image:: img/top_route_08.png
   :width: 200
   :alt: signal and clock wires of dgb_top on M2 to M7 after detailed routing

The picture shows the signal and clock wires on M2 to M7 of the routed top, drawn by
``flow/dgb_top/layout_image.tcl`` from ``build/dgb_top/final.odb`` (``make top-image-routed``).

This run rebuilt both levels from the committed files on a new machine (``build/`` empty) and took the
top through the repair after global routing, which had stopped with GRT-0228 in
``runs/top_route_07.rst``, to detailed routing, its GDS and the sign-off run.

Partition
---------

``make channel-views`` rebuilt ``dgb_channel`` from synthesis to its timing views in 43 minutes (8
threads; views written one corner a session, as before). Clock insertion at the partition's clock pin,
from ``build/dgb_channel/views/insertion_*.txt``::

    corner fast clock pins 6329 insertion min 119.5 mean 133.9 max 168.8 ps
    corner slow clock pins 6329 insertion min 188.2 mean 204.7 max 270.1 ps
    corner typ  clock pins 6329 insertion min 146.2 mean 159.4 max 205.1 ps

``make channel-signoff SIGNOFF_FLAGS="-j 4"`` (no ``--record``)::

    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures it printed equal those in ``runs/signoff.csv`` to the digits printed (setup 0.054835 ns, hold
8.6e-05 ns, 2.0058e+05 um of wire, 48.349 mW, 5,320.3 um2 of cells).

Top to the tree
---------------

Placement and tree ran with the flow of ``runs/top_route_07.rst`` and gave the same figures
(``build/dgb_top/placed_timing.rpt``, ``cts_timing.rpt``), in ps::

    placed  slow setup   -1.8   fast hold  -25.3
    tree    slow setup -124.4   fast hold  -42.1   (setup TNS -18,710.0)

The tree step's own log shows where the setup misses after the tree come from. Its setup repair ended
at -124.5 ps with 31 endpoints and a TNS of -528.8 ps (the worst, ``u_channel1/scan_in[2]``, is a long
wire from a chain end register that the repair after global routing buffers). Hold repair then inserted
1,735 hold buffers and stopped with RSZ-0064 at -42.3 ps; after it, 438 endpoints miss setup, nearly all
from ports (``rst_n``, ``cfg_rsp_ready``, ``phy_sb_tx_ready``, ``cfg_req_valid``). On the worst of them,
``cfg_rsp_ready`` into the router's response skid buffer (-123.7 ps), a hold buffer
``HB4xp67`` behind the port buffer takes 144.6 ps at SS. The port's budget counts from the mean clock
arrival, taken late at the launch (866.0 ps) and early at the capture register (763.8 ps), so each port
path loses about 100 ps to the 5% derates and the register's place in the tree, and the hold padding
that FF needs on the same net does not fit at SS.

The registers' clock arrivals after the tree (midway between early and late, at SS, placement
parasitics with clock wires on M5; probe run on ``4_cts.odb``): 13,369 registers, mean 812.0 ps, from
773.5 to 861.3 ps. The station 0 groups of channels 1, 3, 5 and 7 sit lowest (means 790 to 795 ps),
``u_router`` at 828.0 ps and the chain end registers at 830 to 840 ps.

Repair after global routing
---------------------------

The global route reached zero overflow after 15 rounds (11 min 31 s; 4,841,897 of 19,169,823
resources, 25.26%; M3 51.9%, M5 49.1%, M7 16.5%). Before repair: setup -136.8 ps at SS, hold -54.7 ps
at FF, as in ``top_route_07``. Three ways of running the repair ran side by side from the same tree
database, each in its own flow variant:

=====================================================  ==========================================
Repair inside the incremental route                    Result
=====================================================  ==========================================
as committed, with a full route and another round      GRT-0228 at (282, 172), then again at
after each GRT-0228                                    (292, 175) in the second round; stopped
repair_design, then setup repair in rounds of 50       first round -99.5 ps; GRT-0228 at (167,
iterations, each its own incremental route             899) in the second round
without buffer removal and gate cloning                ran to its end: -93.6 ps in repair's own
(``-skip_buffer_removal -skip_gate_cloning``)          count; after legalisation and the
                                                       incremental route -98.9 ps, hold -70.7 ps
=====================================================  ==========================================

Every run in which the repair could remove buffers or clone gates stopped with a negative edge usage;
the one without those two moves did not. ``flow/dgb_top/global_route.tcl`` now repairs without them. It
is the third row's script, and its database went into ``build/dgb_top`` as the global route stage of this
run. Why those moves leave a negative usage in the router was not found; the router's source is not on
the machine.

After the repair (``build/dgb_top/grt_timing.rpt``, global-route parasitics)::

    slow  setup WNS    -98.9 ps  TNS      -1241.3 ps
    slow  hold  WNS    -50.3 ps  TNS       -527.1 ps
    fast  setup WNS    131.5 ps  TNS          0.0 ps
    fast  hold  WNS    -70.7 ps  TNS     -36756.8 ps

Of the 26 setup endpoints below zero, 21 are station 1 clock gate enables and 5 start at ports. The worst
runs from ``g_spine[7].u_station0/dfi_wrdata_en_out[0]`` in the DFI band up the spine to the write data
gate copies of channel 7's station 1: five ``BUFx16f`` repeaters take 440 ps, an ``OR4x2`` 120 ps, and the
gate's clock pin sees the clock at 660.3 ps against 942.8 ps at the launching register, since the gate
stands ahead of its own subtree. The copies do not change that; the path needs a register nearer the gate
or an enable that is ready earlier.

Detailed routing
----------------

``make top-final TOP_TIMING_ECO=0`` from that global route: detailed routing on 14 threads with 14
glibc heaps, then antenna check, fill, final report and the GDS with the partitions' GDS merged in.

==========  ===========  ============
Iteration   Time         Violations
==========  ===========  ============
0           28 min 21 s  20,478
1           41 min 55 s  1,317
2           6 min 5 s    748
3           3 min 12 s   39
4 and 5     24 s         3
6           14 s         0
==========  ===========  ============

Detailed routing ended clean after iteration 6, in 1 h 20 min 15 s (``5_2_route.log``), at 44,968 MB
peak in the router's own count and 46,047,692 KiB (43.9 GiB) peak resident for the step (a 16 GB swap file stood by; no
look at ``free`` showed it in use). The antenna check found no violation, so no second route ran. Wire:
2,756,828 um with 735,268 vias. The seven M5 shorts of ``runs/top_route_06.rst`` are gone: the partition
abstract closed below M6 but for its pin edges, with the sideband ports in the free M6 bands, left the
router no spot to short against.

The routed top has 73,649 cells, 14,093.9 um2 of cells on 113,265.2 um2 of free rows (12.4%), no SLVT
(25,587 LVT, 48,062 RVT) (``make targets``).

Own checks on the routed top
----------------------------

- ``make top-scan-flush TOP_TIMING_ECO=0``: 72 chains, 63,969 flip-flops, PASS.
- ``make top-port-buffers``: 5,000 ports reach only partition pins, each has the partition's buffer
  behind it; PASS.
- ``make top-ir``: VDD 12.00 mV (1.71%), VSS 8.37 mV (1.20%) against 2%; PASS.
- ``scripts/flat_timing.sh`` on both levels' sign-off layouts and extracted parasitics::

      func slow setup  top -207.3 ps   crossing +41.3 ps   inside +62.5 ps   182 endpoints, TNS -6,110.5 ps
      shift slow setup met (+6,421.0 ps)
      func fast hold   top -115.8 ps (rst_n into station 0 of channel 7)
                       crossing -74.8 ps (u_channel1 read FIFO into station 1)
                       inside +0.1 ps   6,902 endpoints
      level skew, partitions' registers before the top's mean:
                       SS 54.7 to 71.2 ps, FF 46.2 to 65.8 ps (limit 47 ps)

  The crossing hold improved from -100.6 ps (``top_route_06``) to -74.8 ps; setup at the top and the
  level skew at SS got worse (-117.9 to -207.3 ps; 46.3-60.5 to 54.7-71.2 ps).

Sign-off
--------

``make top-signoff TOP_TIMING_ECO=0 SIGNOFF_FLAGS="-j 5 --record"`` on the routed top, alone on the machine
but for the own checks above. Items as the run printed them (times in seconds from its start)::

    PASS  lock, size, structure, design, crossings, equiv (scan_en = 0, test_mode = 0), bench, coverage,
          grid, macros, power, gatesim (18 of 18), placement, parasitics, corners, lvs (7 of 7, 1279 s),
          rtl, exceptions, constrained, sdc, mutants, drc (3 of 3, on 459 of the die's 2,294 windows,
          6462 s), levels, goals
    OPEN  electrical  6 of 13: slew at SS 641 pins over 320 ps (worst g_spine[0].u_station0/_0712_/Y,
                      502.3 ps), 7 at TT and 6 at FF (worst wire30218/A, 417.6 ps); port_buffers:
                      5,000 ports meet logic with no buffer (the PHY lane ports)
    OPEN  slack       21 of 30: setup/func/SS -207.3 ps (194 of 31,890 endpoints, TNS -6,119 ps),
                      setup/func/TT -24.5 ps, output_setup/func/SS -2.0 ps (phy_sb_rx_ready[3]),
                      hold/func/FF -74.0 ps (rst_n into g_spine[7].u_station0/reset_out_n, 1,519
                      endpoints), hold at SS -57.0 ps and TT -66.9 ps on the same path; shift mode alike
    OPEN  ir          0 of 2: VDD 4.0621% at u_channel4, VSS 4.4463% at u_channel0 ('tool:' row)
    FAIL  routing     6 of 7: every routing check passes; the item fails only on its stale pending
                      row (dgb_top:routing, the seven M5 shorts), now removed from signoff/pending
    OPEN  clocks      5 of 10: port register skew 60.5 ps at SS, 56.6 ps at TT, 53.9 ps at FF against
                      47.05 ps (26 to 39 of 5,710 port registers, worst
                      g_spine[7].u_station0/dfi_wrdata_slot_out[4]); clock slew at TT 104.1 ps at
                      2 of 13,369 register pins against 60 ps

The run ended after 6,462 s::

    SIGNOFF FAIL dgb_top (not signed off): 24 passed; failed: routing; open: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

With the routing row removed from ``signoff/pending`` the routing item has nothing left to fail on, so
the top stays open on slack, clocks, electrical and the ir 'tool:' row. ``--record`` wrote the top's 19
figures to ``runs/signoff.csv`` (setup -0.207259 ns, hold -0.074028 ns, 2,756,830 um of wire,
438.997 mW, 14,093.9 um2 of cells, 73,832 timed endpoints). The mutants item passes with one survivor noted, the reset
value of ``in_ready_q`` in the request skid buffer of the router's link 8 stuck at 1; the README lists it
among the known weaknesses.

The ir item, tried again on this new layout with signoff 1.6d, reads the same as on ``top_route_06``
(4.06% and 4.45%), so its 'tool:' row stays.

The sideband ports no longer count among the ports without a buffer (5,090 in ``top_route_06``, 5,000
here, all PHY lane ports). Against ``top_route_06`` the setup miss at SS grew from -117.9 to -207.3 ps and
moved from a station 0 clock gate of channel 6 to the station 1 gate copies of channel 7; the hold miss
at FF moved from -69.3 to -74.0 ps.

Next
----

- Station 1 clock gate copies: the tree step builds a two-level BUFx24 subtree below each copy of 32
  registers, so the copy's clock pin sits about 300 ps ahead of the registers. Smaller copies do not
  change that: a tree step from the same placement with copies of 16 registers (480 copies, a scratch
  flow variant, not kept) read the worst copy enable at -86.5 ps against -87.4 ps with 32, setup
  -123.2 ps and hold -45.4 ps at FF against -124.4 and -42.1 (placement parasitics). A copy that drives
  its registers without a tree of its own, with its clock pin moved later by the delay so saved, or the
  enable registered in station 1, would give the enable that time back.
- Port inputs: the hold buffers that FF needs on ``rst_n``, ``cfg_rsp_ready`` and the sideband inputs cost
  up to 145 ps each at SS, against budgets that already lose about 100 ps to the derated mean arrival.
- Hold at FF by an ECO on the routed database (the script in ``flow/dgb_top/timing_eco.tcl`` stops in its
  setup repair), and the level skew (54.7 to 71.2 ps at SS against 47 ps).
