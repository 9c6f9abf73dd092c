Top route 12: spine buses by resistance at global route, hold margin of 25 ps there
===================================================================================

This run rebuilds both levels from an empty build folder on commit ``6514ec2``. Against
``runs/top_route_11.rst`` the top's flow changes in its global-route step only:

- Setup (the spine read data, -130.2 ps in sign-off). ``global_route`` assigns layers by resistance for the
  20% of nets with the worst slack (``-resistance_aware -critical_nets_percentage 20``,
  ``TOP_GRT_CRITICAL_PERCENT``), so that the long spine buses take M7 (0.0125 kohm/um) ahead of M3
  (0.0363) and M5 (0.0193).
- Hold (sideband inputs at FF, -11.0 ps in sign-off; -6.8 ps across the boundary in flat timing). The hold
  repair on global-route parasitics keeps a margin of 25 ps, in place of 10 ps.

The RTL, constraints and every other stage are those of route 11.

Partition
---------

``make channel-views`` rebuilt the partition from synthesis to its views in 1 h 58 min (21:43 to 23:41,
8 threads). ``make channel-signoff SIGNOFF_FLAGS="--record -j 3"`` then gave::

    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the same 18 figures as the committed ``runs/signoff.csv`` (no change in the file), so
the rebuild repeats ``runs/channel_route_04.rst`` exactly.

Layer values against extraction
-------------------------------

Route 11 left open whether the flow's layer values (the platform's ``setRC.tcl``) or the route itself made
the spine wires slower than estimated. On the routed partition of this run (``base/6_final.odb`` with its
``6_final.spef``), a least-squares fit of each signal net's extracted wire capacitance to its routed length
by layer (6,814 nets over 5 um) gives::

    M2 0.167 fF/um (setRC 0.185)   M3 0.159 (0.154)   M4 0.168 (0.189)   M5 0.131 (0.172)   M6 0.157 (0.176)
    extracted over estimated, all 6,814 nets: 0.95; 971 nets over 40 um: 0.94 (10th to 90th percentile 0.81 to 1.07)

The layer values hold on this layout, so they stay. The 1.6 times higher loads of route 11's repeaters
therefore point at the routed wires being longer or on slower layers than the estimate took, not at the
values. This fit was made on the partition only; the top's extraction was not fitted.

Global route
------------

``make top-grt`` on 4 threads from 23:40. Synthesis, placement and the tree repeat route 11 to the
picosecond (placed -27.8 ps setup at SS and -46.9 ps hold at FF; tree -90.9 and +4.8 ps).

To judge the change on the same tree database, a probe ran the global route of route 11's flow (no
resistance-aware assignment) beside the run, then timed it on the route's parasitics before any repair:

==========================  ====================  ====================
                            route 11's flow       this run
==========================  ====================  ====================
setup before repair, SS     -163.5 ps             -86.1 ps
route run time              21 min 13 s           1 h 26 min 18 s
overflow                    0                     0
M3 / M5 / M7 use            50.5 / 47.4 / 17.0%   49.0 / 40.9 / 22.2%
total wire                  (not read)            2,950,453 um
==========================  ====================  ====================

The probe's figures equal route 11's own, so the difference is the assignment. After slew repair (815
violations: 303 cells resized, 253 buffers) the setup repair ended at +2.0 ps at SS on global-route
parasitics (route 11: -37.7 ps). Most of the extra run time went into the router's 3D maze stage after
the 20th overflow iteration, where the route stayed for about an hour with no output.

The hold repair with 25 ps of margin started on 2,003 endpoints and inserted 2,147 hold buffers. After
the incremental route the step's own timing, and ``build/dgb_top/grt_timing.rpt``, read::

    slow  setup WNS    -76.3 ps  TNS       -114.2 ps
    fast  hold  WNS     24.0 ps  TNS          0.0 ps
    slow  setup port to register            4 endpoints, worst    -76.3 ps
    slew violations 22, capacitance violations 0

Route 11 read -37.7 ps (62 endpoints) and +9.6 ps here. Every setup miss left is a port input, and no
register-to-register path misses on the estimate. The worst three are sideband inputs
(``phy_sb_rx_data[22]`` into the skid buffer of ``g_spine[0].u_station1``, -76.3 ps and -18.3 ps;
``phy_sb_rx_data[221]``, -14.7 ps): a hold buffer (``hold53467``, ``BUFx2``) stands at the port end and
drives the wire across the partition, 43.3 fF, with 354 ps of slew and 137.9 ps of delay. The fourth is
``rst_n`` into station 0 at -5.0 ps. The hold repair thus put its delay at the end of the path that has
no setup room; the padding belongs at the register end.

Share of global-route guide length by layer, nets whose guides span over 60 um vertically
(``route.guide``)::

    route 11's flow (probe, before repair):  M3 28.0%, M5 35.0%, M7 19.6% of 2,114,299 um (22,285 nets)
    this run, after repair:                  M3 27.6%, M5 31.4%, M7 26.1% of 2,053,933 um (22,220 nets)

Detailed route
--------------

The first ``make top-final`` (started at 03:22) ended with its session and left no routed database. A
second ``make top-final`` on the same global route (14 threads, 14 heaps) ran from 04:34 to 07:28. The
router took 2 h 33 min at 45.9 GB peak; route 11 took 1 h 14 min at 44.0 GB::

    violations after each iteration   22,042   1,996   1,014   28   3   3   0
    iteration 0: 60 min; iteration 1: 72 min; the rest: 13 min
    wire 2,765,717 um, 935,916 vias (route 11: 2,836,680 um, 876,611 vias)

After iteration 0 the shorts are mostly on M5 (1,724) and M7 (1,217). The resistance-aware assignment moved
spine wires onto M7, and the first two iterations took twice as long as route 11's.

Picture of the routed top (``runs/img/top_route_12.png``, ``flow/dgb_top/layout_image.tcl`` with
``DGB_IMAGE_ROUTING=1``): M7 covers the spine between the partition columns from the DFI band to the router.
The placement equals route 11's, so ``runs/img/top_place_11.png`` stands for it.

Sign-off
--------

``make top-signoff SIGNOFF_FLAGS="--record -j 8"`` (signoff 1.6d) from 07:29. Its groups::

    PASS  size structure design bench equiv crossings coverage placement gatesim grid macros rtl mutants
          power parasitics corners lvs drc exceptions clocks constrained sdc
          (drc: the deck ran on 474 of the die's 2,368 windows, 8,574 s)
    OPEN  electrical   7 of 13 items passed
          slew/func/SS: 32 pins over; worst wire31375/A 0.493 ns, hold53467/Y 0.4194 ns (at most 0.32)
          slew/func/TT: 4 pins over; slew/func/FF: 2 pins over (and the same in shift)
    OPEN  slack        28 of 30 items passed
          setup/func/SS: -0.11794 ns, phy_sb_rx_data[22] to g_spine[0].u_station1/u_sb_rx_buffer.out_data[22]
          $_DFFE_PP_/D; 86 of 32178 endpoints miss, by 0.9702 ns in all
          output_setup/func/SS: -0.020405 ns, g_spine[2].u_station1/u_dfi/reset_out_n$_DFF_P_/QN to
          phy_sb_tx_valid[2]
    OPEN  ir           drop/VDD 4.7551 %, drop/VSS 4.5204 % (at most 2)

Worst slack in each mode and corner, from sign-off's ``timing/MODE/CORNER`` reports (ps)::

    mode   corner   setup    hold
    func   SS      -117.9    +28.5
    func   TT       +66.1    +18.5
    func   FF      +153.5     +7.9
    shift  SS     +6365.1    +28.5

Hold now passes at every corner. Route 11 had -11.0 ps at FF on 19 sideband inputs. Setup at SS went from
-130.2 ps on 308 endpoints to -117.9 ps on 86 endpoints. The spine read data, the whole of route 11's miss,
is now at -35.2 ps.

Setup misses at SS, grouped by startpoint and endpoint. They come from an OpenSTA session on sign-off's
layout, parasitics and SDC (``find_timing_paths`` for every endpoint under 0 ps)::

    worst ps  endpoints  from              to
    -117.9     3         phy_sb_rx_data    g_spine[0].u_station1 (sideband skid buffer)
     -39.7     2         phy_sb_rx_data    g_spine[1].u_station1
     -35.2    10         station 1         g_spine[6].u_station0 (spine read data)
     -23.7     3         station 0         g_spine[7].u_station1 (shift input SI)
     -22.5    10         station 1         g_spine[7].u_station0 (spine read data)
     -20.4     1         station 1         phy_sb_tx_valid[2] (output)
     -20.2     2         station 0         g_spine[6].u_station1 (spine write data)
     -16.0    29         stations          u_router (link buffers)
     -14.7    16         dfi_wrdata_en     g_spine[4].u_station0 clock gate enables
     -10.6    11         phy_sb_tx_ready   g_spine[6].u_station1 (sideband skid buffer)

Three input groups pay for hold delay at the port end. Each path report shows the cells:

- ``phy_sb_rx_data[22]``: ``hold53467`` (BUFx2) at the west edge drives 50.9 fF to a BUFx12 repeater
  84 um away. Its output slew is 419 ps and its delay 145 ps, and the repeater's input sees 493 ps, the
  worst slew pin of the electrical item.
- ``dfi_wrdata_en[18]``: an HB4xp67 between the port and its port buffer (106 ps at SS). The port buffer
  feeds an OR4 whose 16 loads are the station's clock gate enables.
- ``phy_sb_tx_ready[6]``: a BUFx2 and a BUFx4 hold buffer at the port (74 and 52 ps).

The spine read data path (``g_spine[6].u_station1`` to ``u_station0``, bit 188) is 857 ps of data
through eight BUFx12 repeaters of 61 to 75 ps each, with 17 to 35 ps of wire between them. The launch clock
arrives at 542.3 ps and the capture clock at 461.4 ps, the early derate included.

Own checks on this layout
-------------------------

- ``make top-ir``: VDD 12.32 mV (1.76%), VSS 7.99 mV (1.14%) against 2.0%, PASS.
- ``make top-cells``::

      synthesized logic             27,268    scan flops and chain buffers  13,265
      clock tree                       858    clock gate copies                480
      hold buffers                  21,149    repair buffers                23,769
      port buffers                   7,983    reset distribution                10
      total                         94,782

  Route 11 had 19,281 hold buffers and 93,075 cells. The 25 ps margin at global route added 1,868
  hold buffers.
- ``bash scripts/flat_timing.sh`` on both levels' sign-off layouts:

  - func, SS: setup at the top -116.3 ps (82 endpoints, TNS -941.8 ps), across the boundary +72.7 ps, inside
    the partitions +37.7 ps. Shift mode is met.
  - func, FF: hold at the top +2.5 ps, across the boundary +3.7 ps (route 11: -6.8 ps), inside +4.1 ps,
    0 failing endpoints.
  - Level skew: the partitions' registers sit -11.5 to +7.2 ps from the top's mean at SS (494.8 ps) and
    -9.2 to -6.0 ps at FF (317.3 ps), within 47 ps. Shift mode meets hold at FF (+4.7 ps). The script ends
    with flat_timing: FAIL on the setup at SS.

- ``make top-scan-flush``: 72 chains, 63,985 flip-flops, ``SCAN PASS``.
- ``bash scripts/xcheck.sh top channel``: four-state reset simulation, XCHECK PASS at both levels (308
  cycles, reset low in cycles 1 to 8).

Next run
--------

The three worst input groups, and the two worst slew pins, come from hold delay at the port end. The next change
holds each long port input's own nets (over 40 um along its chain of single-load buffers) from hold repair,
after the tree and at global route, so that the delay goes after the chain, beside the loads. It is
written but has not reached a routed layout. The top's M6 wiring over the partitions must also keep to
the partition's reserved bands (runs/top_late_eco_01.rst).

Not run or not finished
-----------------------

- Nothing. The sign-off run ended (11,600 s) with routing PASS (6 of 6) and
  ``SIGNOFF OPEN dgb_top (not signed off): 26 passed; open: ir, slack, electrical``. ``--record`` wrote
  19 figures to ``runs/signoff.csv``: setup -0.117945 ns, hold +0.007857 ns, cell area 15,577 um2, wire
  2.76572e+06 um, power 439.182 mW.
