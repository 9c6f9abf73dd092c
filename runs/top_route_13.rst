Top route 13: M6 kept to the partitions' bands, hold buffers beside their loads, setup margin at global route
=============================================================================================================

This run rebuilds both levels from an empty build folder on commit ``2218a0b``. Against
``runs/top_route_12.rst`` the top's flow changes in three places, one for each open item of that route:

- lvs of the top with the ECO'd partition (4 shorts, ``runs/top_late_eco_01.rst``). ``post_pdn.tcl`` now
  obstructs M6 over each partition outside its six reserved bands, 56 obstructions in all, so that the
  top's wires over a partition use only the tracks that the partition keeps free.
- Setup at the sideband inputs (-117.9 ps). The hold buffers that the repair at global route adds are moved
  beside the loads at the end of their chains (``hold_cells.tcl``), as after the tree, so that the port
  drives the wire across the partition and the delay cells drive short wires.
- Setup lost from the route's estimate to extraction (spine read data -35.2 ps, router links -16.0 ps,
  ``phy_sb_tx_valid[2]`` -20.4 ps, where repair had ended at +2.0 ps). The setup repair at global route
  keeps a margin of 30 ps (``TOP_GRT_SETUP_MARGIN``).

The RTL and constraints are those of route 12.

Partition
---------

``make channel-views`` rebuilt the partition from synthesis to its views in 59 min (22:11 to 23:11, 8
threads). ``make channel-signoff`` then gave::

    SIGNOFF PASS dgb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +30.2 ps and hold +2.6 ps, the figures of ``runs/signoff.csv``.

Floorplan and placement
-----------------------

The power step reports both sets of obstructions::

    [INFO FLW-0923] 8 M6 obstructions over the partitions removed after the power grid
    [INFO FLW-0981] 56 M6 obstructions over the partitions outside their reserved bands

A script on ``floorplan.odb`` compared the obstructions with the bands of ``check_m6_bands.py``. For each
of the eight instances (R0 and MY), the seven obstructions and six bands tile the partition's height with
no overlap.

Synthesis, placement and the tree repeat route 12 to the picosecond (placed -27.8 ps setup at SS and
-46.9 ps hold at FF; tree -90.9 and +4.8 ps).

The floorplan check (``scripts/check_top_floorplan.tcl``, as ``make top-check-floorplan`` runs it) on this
run's ``placed.odb``, run on 2026-12-25 after the record was first written::

    54 checks PASS, among them dfi_order (0 DFI ports out of channel and lane order), channels of
    5.988 to 6.036 um between the pairs, and, for each partition, m6_free (38.3% of the height free
    on M6), m6_grid and m6_sideband
    0 floorplan checks failed

Global route
------------

``make top-final`` on 4 threads from 23:19. The global route took 42 min (route 12: 1 h 26 min) and ended
without overflow. Its congestion report::

    M2 17.4%   M3 49.0%   M4 11.9%   M5 41.0%   M6 9.6%   M7 22.1%
    total wire 2,953,727 um (route 12: 2,950,453 um)

Setup before repair read -86.7 ps at SS (route 12: -86.1 ps). Slew repair found 792 violations (332
cells resized, 246 buffers). Setup repair with the 30 ps margin worked on 432 endpoints and ended at
+30.5 ps on the estimate. Hold repair with 25 ps of margin started on 2,013 endpoints and inserted 1,024
hold buffers (route 12: 2,147), and 114 of them were then moved beside their loads
(``FLW-0931``). After the incremental route, ``build/dgb_top/grt_timing.rpt``::

    slow  setup WNS     11.1 ps  TNS          0.0 ps
    slow  hold  WNS     49.3 ps  TNS          0.0 ps
    fast  setup WNS    209.1 ps  TNS          0.0 ps
    fast  hold  WNS     14.0 ps  TNS          0.0 ps
    slew violations 43, capacitance violations 0

Route 12 read -76.3 ps of setup on 4 port inputs and +24.0 ps of hold here. No endpoint misses setup or
hold on the estimate. Hold at FF keeps 14.0 ps, 10 ps less than route 12, whose sign-off lost 16.1 ps of
it, so hold at FF is the item to watch in sign-off. The 43 slew pins on the estimate were not broken
down.

The step's picture of the placement density (``runs/img/top_route_13_grt.png``, ``layout_image.tcl`` with
``DGB_IMAGE_DENSITY=1`` on ``grt.odb``):

.. image:: img/top_route_13_grt.png
   :width: 240

Detailed route
--------------

``make top-final`` went on into detailed routing (14 threads, 14 heaps) at 01:15. The router took
1 h 27 min at 48.9 GB peak (route 12: 2 h 33 min at 45.9 GB), and stopped with 2 violations::

    violations after each iteration   23,399   2,202   1,329   272   246   ...   12   6   5   ...   2
    iteration 0: 32 min; iteration 1: 33 min; iterations 2 to 64: 22 min, with 2 left from the 22nd on
    wire 2,765,945 um, 932,908 vias (route 12: 2,765,717 um, 935,916 vias)

The two are shorts against the abstract of ``u_channel0`` at its spine edge (``5_route_drc.rpt``)::

    Short  inst:u_channel0 net:net51238  (84.2670, 107.8080) - (84.2750, 107.8320) on M4
    Short  inst:u_channel0 net:net24923  (84.3560, 63.9550) - (84.3600, 64.0430) on M5

``u_channel0`` spans x 5.456 to 84.620 um (MY), so both lie 0.26 to 0.35 um inside its spine edge. Both nets
are spine nets between station cells at x 86.8 to 87.3 um: ``net51238`` from a repeater (``wire51239``,
BUFx2) to ``g_spine[0].u_station1``'s ``dfi_wrdata_out[6]`` register, ``net24923`` between two BUFx6f
repeaters. The router took a vertical track in the strip that the abstract leaves open along its pin edge,
and 40 further iterations did not move them. Route 12 had none. Neither was mended in this run.

The routed top (``runs/img/top_route_13.png``, ``layout_image.tcl`` with ``DGB_IMAGE_ROUTING=1`` on
``final.odb``). The sideband wires on M6 (cyan) cross each partition in its six bands:

.. image:: img/top_route_13.png
   :width: 240

``make top-final`` took 3 h 39 min from synthesis to the GDS (23:19 to 03:02).

Own checks on this layout
-------------------------

``make top-m6-bands`` on the DEF that sign-off exported (``build/signoff/dgb_top_r13/layout/final.def``)::

    M6BANDS 8 partitions, height 158.22 um; top M6 over them: 925 segments and 804 vias in the bands,
    0 segments and 0 vias outside on 0 nets
    M6BANDS: PASS

Route 12 had 979 segments and 1,322 vias outside the bands.

Sign-off, in part
-----------------

``signoff run signoff/dgb_top.toml --only lock,macros,routing,lvs,corners,parasitics,slack,clocks,electrical,levels
-j 8 --out build/signoff/dgb_top_r13`` (signoff 1.6d), from 03:02, with the pending rows of route 12::

    PASS  lock parasitics corners macros
    OPEN  electrical   11 of 13 items passed
          slew/func/SS: 26 pins over; worst g_spine[2].u_station0/_0591_/Y 0.4165 ns (at most 0.32)
          (the same in shift; TT and FF pass, where route 12 had 4 and 2 pins)
    FAIL  slack        29 of 31 items passed
          setup/func/SS: -0.05505 ns, g_spine[6].u_station1/u_dfi/dfi_rddata_out[15] to
          g_spine[6].u_station0/dfi_rddata_out[15]; 22 of 32178 endpoints miss, by 0.4218 ns in all
          pending/output_setup/func/SS: nothing fails under the row: remove the row
    FAIL  lvs          6 of 7 items passed
          shorts: 1 shorts: channel_rddata[1904] to net24923

Worst slack in each mode and corner, from ``timing/MODE/CORNER``, in ps::

    mode   corner   setup    hold       route 12: setup   hold
    func   SS       -55.1    +38.0                -117.9    +28.5
    func   TT      +123.8    +21.0                 +66.1    +18.5
    func   FF      +196.0     +9.1                +153.5     +7.9
    shift  SS     +6449.8    +38.0               +6365.1    +28.5

The sideband inputs, ``dfi_wrdata_en`` and the sideband outputs no longer miss setup, and hold passes at every
corner. The 22 endpoints left are station-to-station paths of channel 6 (read data from station 1 to station
0, -55.1 to -34.8 ps, and write data the other way, -34.7 ps). The worst is 892 ps of data through nine
BUFx12 repeaters, launched at 526.3 ps on the router's clock-gate tap (five BUFx2 pads after the trunk) and
captured at 457.5 ps on the DFI band's gate tap: 68.8 ps of the miss is the skew between the two taps.

The lvs short is the M5 router violation of ``net24923``. The M4 one of ``net51238`` does not show in lvs.
clocks, routing and levels had not ended when this record was written. drc and the other checks were not
run on this layout, nor flat timing, the scan flush, the four-state simulation or the top with the ECO'd
partition.

Rebuild from an empty build folder
----------------------------------

On 2026-12-25 the machine came up with an empty build folder, and ``make channel-views`` followed by ``make
top-final`` ran again from commit ``128361a``, whose changes lie in the held route and do not reach the
stages below. ``make channel-views`` took 2 h 3 min (11:12 to 13:14) beside a CI run. Its detailed route
ended clean in its 6th iteration. ``signoff run signoff/dgb_channel.toml -j 3`` on the rebuilt partition
gave the recorded figures::

    setup_slack_ns=0.030242 hold_slack_ns=0.002649
    SIGNOFF PASS dgb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's placement and tree repeated this record to the picosecond (placed -27.8 ps setup at SS and
-46.9 ps hold at FF, tree -90.9 and +4.8 ps). Its global route had not ended at 15:10, when this paragraph
was written.
