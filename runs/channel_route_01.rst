Partition route 01: first detailed route and first full sign-off
=================================================================

This record covers two runs of ``dgb_channel`` from synthesis to GDS at ``ALIGN_FIFO_DEPTH`` 2, both
with ``make channel-views`` on 8 threads. The first was stopped in detailed routing, and the second
reached GDS, the timing views and a full ``signoff run signoff/dgb_channel.toml``.

The flow SDC now holds ``test_mode`` at 0. It is constant in both sign-off modes, but left free it
gave a hold path from the port to the RAM write enables that repair could not close (-47 ps at the
fast corner, through the 50 ps hold time of the RAM's typical view).

First run: RAM pins off the M4 tracks
-------------------------------------

Detailed routing stalled near 5,300 violations::

    iteration   0      1     2     3     4     5     6     7
    violations  16622  6471  6277  5682  5506  5457  5357  5312

Every violation lay between x = 15 and 25 um, at the west edge of the RAM column, and the RAM of
lanes 4 to 7 had none. The RAM's pins are 0.108 um above its origin and 0.096 um apart, and the M4
tracks are at 0.012 um plus multiples of 0.048 um. Only that RAM had its origin on a multiple of
0.048 um::

    RAM 0  y =   4.860 um   off by 0.012      1,526 violations within 10 um
    RAM 1  y =  41.040 um   on the tracks         0
    RAM 2  y =  82.890 um   off by 0.018
    RAM 3  y = 119.070 um   off by 0.030

The floorplan now puts each RAM's origin on a multiple of 2.16 um, which is on both the M4 track grid
and the 0.27 um rows (``flow/dgb_channel/floorplan.tcl``). The RAMs moved to 4.32, 41.04, 82.08 and
118.80 um.

Second run: routed and signed off
---------------------------------

With the RAMs on the tracks, detailed routing took 25 minutes and ended clean::

    iteration   0     1    2    3  4
    violations  9871  904  438  1  0

The clock tree step added 6,225 hold buffers for 2,097 endpoints at a hold margin of 10 ps, most of
them on the RAM inputs (50 ps hold time) and on the scan inputs.

Figures from sign-off and the flow
----------------------------------

==================================  ==============================
Item                                Result
==================================  ==============================
Cells (no fill, taps or RAMs)       38,178
Cell area                           5,286.4 um2
Utilization (cells and RAMs)        51.8% of the 12,017 um2 core
Wire length                         199,750 um
Setup slack, SS, func               +77.5 ps
Hold slack, FF, func and shift      +0.2 ps
Clock insertion, SS (views)         186.3 / 203.2 / 236.5 ps (min / mean / max)
Clock insertion, FF (views)         118.6 / 132.7 / 165.6 ps
Power (signoff, func)               48.3 mW
==================================  ==============================

Sign-off passed lock, design, bench, coverage, mutants, size, sdc, constrained and exceptions, and
every item that still had a pending row from before routing (gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack
and electrical) passed too, so those rows are removed. Three items stayed open::

    fail slew/func/TT: 79.702 ps (at most 60), u_wr_side.u_retry_ctrl.u_queue.ring[19][32]$_DFFE_PP_/CLK;
         6 of 6325 pins over
    fail drop/VDD: 1.2231 % (at most 1), 8.56 mV at u_wr_side.g_ram[1].u_ram.u_macro (24.16, 54.96)
    fail drop/VSS: 1.2504 % (at most 1), 8.75 mV at u_wr_side.g_ram[1].u_ram.u_macro (24.16, 54.96)
    error run: runs/signoff.csv has no row for dgb_channel

The worst setup path runs from the ``WR_SHIFT`` register into the DBI encoder, and the worst hold
path from ``scan_in[0]`` to the first flop of chain 0::

    u_regs.cfg_wr_shift[4]$_SDFFE_PN0P_/CLK        0.2283
    ... fanout buffers, select logic, three hold buffers ...
    u_wr_side.u_wr_path.u_encode.encoded_data[119]$_DFF_P_/D   1.0132 arrival, 1.0906 required, +77.5 ps
    scan_in[0] (in)                                  0.1287
    u_wr_side.u_wr_path.u_input.wrdata_q[0]$_DFF_P_/SI        0.1698 arrival, 0.1696 required, +0.2 ps

Causes and fixes for the next run
---------------------------------

The post-tree script hung the RAMs' clock pins straight onto the nearest leaf net. The leaf beside
the RAM of lanes 4 to 7 already spanned 34 um, and the two RAM pins slowed the clock at its far
flops to 80 ps at the typical corner. Each RAM now gets a clock buffer of its own beside its pins,
fed from the nearest leaf (``flow/dgb_channel/post_cts.tcl``).

The drop peaks inside a RAM, which draws its 1.5 mW (``power.macro_mw``) through M4 bars that the
macro grid reaches by M5 straps every 2.16 um. The macro grid's M5 pitch is now 1.08 um, and each
gap between the M6 bands has three strap pairs instead of two (``flow/dgb_channel/pdn.tcl``).

A hold margin of 15 ps was tried for the next run, since hold inside a partition reads a few ps worse
in flat timing than alone and this run left +0.2 ps. Hold repair at the clock tree then ran out of
buffers (RSZ-0060, 6,816 buffers for 4,779 endpoints), so the margin stays at 10 ps, and the flat
timing check is where the top sees the difference.

.. image:: img/dgb_channel_route_01.png
   :width: 280px

The picture is the flow's final routing view: the RAM column near the west edge, the pins on the
west and east edges, and the M6 straps between the reserved bands.

What was not checked
--------------------

Sign-off's DRC ran on 36 of the die's 128 windows, as it samples them. Its LVS traced metal and vias
to the cells' pins, since ASAP7 has no LVS deck. Nine mutants of the partition survived the bench
(listed in the README). The views were written and read by the top, but flat timing across both
levels was not run on this database.
