Top route 10: trunk nets named apart, wide straps in the PHY strips
====================================================================

.. image:: img/top_route_10.png
   :width: 200
   :alt: signal and clock wires of dgb_top on M2 to M7 after detailed routing

The picture shows the routed top's wires on M2 to M7 (``flow/dgb_top/layout_image.tcl`` on
``build/dgb_top/final.odb``); ``img/top_place_10.png`` shows the placement density.

This run rebuilds the top from synthesis on the flow of commit ``ec2e0e1``. Against
``runs/top_route_09.rst`` it differs in two places. The clock trunk's nets are named apart from its
repeaters, so that the extraction can annotate them. Each PHY edge strip also gets a 0.696 um M5 strap
pair beside its 0.12 um pair, since the strips' rails had been fed from M6 only between the partitions.
The top's timing ECO did not run (``TOP_TIMING_ECO=0``), so every figure below is before any ECO.

The partition views that the flow read were those of commit ``ec2e0e1``. The partition was rebuilt while
the top was routing (``runs/channel_route_04.rst``), and its new GDS was merged into the top's final GDS.
The two builds have the same outline and pins, and their Liberty arcs differ by about 0.3 ps. Sign-off
read the new views, and its macros item therefore finds the LEF that the top was made with different
from the new one (obstructions on the Vt layers). With ``-D channel_views=`` pointing at a copy of the
old views, the macros item passed (``--only lock,macros``). The next ``make`` builds the top again on the
new views.

Flow
----

``make top-final`` on 4 threads, with detailed routing on 14, took 2 h 25 min (09:10 to 11:35).

==========  ===============  ===============  ==================================
Stage       SS setup         FF hold          ``top_route_09``
==========  ===============  ===============  ==================================
placed      -2.8 ps          -29.0 ps         -0.7 / -28.7 ps
tree        -6.3 ps          +3.7 ps          -9.8 / +4.4 ps
global      0.0 ps           -13.9 ps         -44.8 / -16.7 ps
route
==========  ===============  ===============  ==================================

At global route, after repair (``build/dgb_top/grt_timing.rpt``)::

    slow  setup WNS      0.0 ps  TNS          0.0 ps
    fast  hold  WNS    -13.9 ps  TNS       -674.2 ps
    fast  hold  partition to register     147 endpoints, worst    -13.9 ps
    fast  hold  port to register           30 endpoints, worst     -7.3 ps
    slew violations 44, capacitance violations 0

The top's taps read 611.6 to 633.1 ps at SS on the route's parasitics, and the partitions 598.5 to
602.1 ps. The global route ended with no overflow (24.87% of the capacity used). Detailed routing took
1 h 8 min 50 s at 41.2 GB peak, with 11,755 violations after iteration 0, then 1,005, 447, 13, 6, 6 and
0. The antenna check found nothing. Wire: 2,792,372 um with 796,903 vias.

``make top-cells`` on the routed top::

    TOP_CELLS synthesized logic                 27252     2302.3
    TOP_CELLS scan flops and chain buffers      13249     4827.3
    TOP_CELLS clock tree                          865      253.9
    TOP_CELLS clock gate copies                   480      154.0
    TOP_CELLS hold buffers                      11361     1159.3
    TOP_CELLS repair buffers                    19494     4789.0
    TOP_CELLS port buffers                       7983      582.8
    TOP_CELLS reset distribution                   10        1.2
    TOP_CELLS total                             80694    14069.7

IR drop
-------

``make top-ir`` passes on the new straps::

    TOP_IR VDD: worst drop 11.75 mV (1.68%) against 2.0%; at the top's cells 11.75 mV, at the partitions 8.49 mV
    TOP_IR VSS: worst drop 7.99 mV (1.14%) against 2.0%; at the top's cells 6.64 mV, at the partitions 7.99 mV

On ``top_route_09`` the same check read 4.61% on VDD. Every cell there with more than 2.9% of drop lay
in the strips. Sign-off's ir item, which feeds each partition at one node a pin shape, reads 4.75% on VDD
(at ``u_channel4``) and 4.52% on VSS. Its row in ``signoff/pending`` stays a 'tool:' row.

Sign-off (partial)
------------------

``signoff run signoff/dgb_top.toml --only`` with every group but drc, bench, coverage and mutants, on 8
jobs. Pass: lock, size, structure, crossings, placement, design, equiv, gatesim, rtl, power, grid, corners,
lvs, routing, sdc, constrained, exceptions, and antenna (N/A, no antenna rules in the kit). Parasitics and
clocks pass their own items and fail only on their pending rows, which are now removed. Every trunk net
is annotated. The port register skew is 29.4 ps at SS, 25.1 ps at TT and 24.1 ps at FF (limit 47.05 ps),
and the clock slew at TT is 39.1 ps at most (limit 60 ps, 104.1 ps on ``top_route_08``). Goals had
no bench figures to judge, since bench was left out of the run, and ended in an error on four of its
five items. The others::

    OPEN  slack   setup/func/SS: -67.3 ps, g_spine[6].u_station1/u_dfi/dfi_rddata_valid_out[0] to
                  g_spine[6].u_station0/u_rddata_gate.u_icg_copy2/ENA; 103 of 32146 endpoints
                  hold/func/SS: -17.8 ps, phy_sb_rx_data[126] to g_spine[3].u_station1 skid buffer; 11 endpoints
                  hold/func/FF: -16.6 ps, phy_sb_rx_data[121] to the same skid buffer; 38 endpoints
    OPEN  electrical  slew/func/SS: 100 pins over, worst g_spine[2].u_station0/_0560_/Y 412.2 ps;
                  slew at TT and FF: 1 pin, g_spine[1].u_station1/_2183_/A 337.9 ps
    OPEN  ir      drop/VDD 4.75%, drop/VSS 4.52% (the 'tool:' row)
    FAIL  macros  lef/dgb_channel: 11 differences from the LEF that the layout was made with (above)

The worst setup path is a wire of about 600 um. It runs from station 1 of channel 6, at pair 3's level,
down the spine through six ``BUFx12f`` repeaters to the read data gate copies of station 0 in the DFI
band. That is 0.85 ns of data path in a 941 ps cycle, with the launching register on pair 3's tap at
538.7 ps and the gate at 1,373.5 - 941 = 432.5 ps past the edge. No placement of the gate copies saves a
wire that long. The enable has to be registered on its way down, or made in station 0 from a local copy,
which is an RTL change. The hold misses are sideband inputs whose minimum input delay is 0 and whose
station register stands close to the port buffer. The timing ECO's hold cells are for these.

Against ``top_route_09`` on the same items:

==================================  ==================================  ==================================
Figure                              ``top_route_09``                    this run
==================================  ==================================  ==================================
setup at SS                         -65.9 ps, 61 endpoints              -67.3 ps, 103 endpoints
hold at FF                          -39.2 ps, 638 endpoints             -16.6 ps, 38 endpoints
port register skew at SS            not judged                          29.4 ps
clock slew at TT                    not judged                          39.1 ps
slew over 320 ps at SS              103 pins, worst 383.2 ps            100 pins, worst 412.2 ps
trunk nets without parasitics       11                                  0
own IR check, VDD                   4.61%                               1.68%
==================================  ==================================  ==================================

Not run on this layout: drc, bench, coverage and mutants (CI runs the last three on the RTL), and the
own scan flush.

Flat timing
-----------

``scripts/flat_timing.sh`` on both levels' sign-off layouts and extracted parasitics (the partition of
``runs/channel_route_04.rst``)::

    FLAT func slow setup worst: slack -67.3 ps (the gate copy enable above)
    FLAT func slow setup crossing: slack 69.9 ps from phy_rddata[603] to u_channel1
    FLAT func slow setup inside: slack 37.7 ps
    FLAT func slow setup failing endpoints 94
    FLAT shift slow setup failing endpoints 0 (worst +6,468.5 ps)
    FLAT func fast hold worst: slack -33.0 ps from u_channel5/u_rd_path.u_fifo.dfi_rddata[35] to
         g_spine[5].u_station1/u_dfi/dfi_rddata_out[35]
    FLAT func fast hold inside: slack 4.1 ps
    FLAT func fast hold failing endpoints 1729
    level skew, partitions' registers against the top's mean: SS -22.9 to -1.5 ps, FF -20.1 to -17.0 ps

The level skew is within 47 ps at both corners. Hold across the boundary is the open item. Flat timing
reads -33.0 ps at FF from the partitions' read FIFO outputs into station 1, and top sign-off on the
partition's views reports only sideband inputs among its worst hold paths. So the views read hold across the
boundary better than the flat netlist does. The views are written one corner a session and without a
driving cell on the clock, so neither of those known causes applies.

The worst path shows the cause. In flat timing the partition's output register of ``dfi_rddata[35]``
drives the station 1 register 158 ps after the partition's clock pin, with the early derate. The fast
view gives ``clk`` to ``dfi_rddata[35]`` as 182 to 183 ps at a small load. The partition alone at FF,
with the views' constraints and parasitics, reads this path as 169.9 ps on its shortest and 181.5 ps
on its longest. So ``write_timing_model`` writes the longest delay into the one arc that the top then
reads for hold as well. After the top's early derate of 5%, the view is about 16 ps later than the flat
path at every partition output. The top's hold repair must therefore allow for it on the paths that
start at a partition output. This was found after the run and is not yet in the flow.
