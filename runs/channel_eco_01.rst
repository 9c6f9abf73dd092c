Channel ECO 01: replay start on the frozen partition
====================================================

This run took the late ECO on the replay start (``eco/replay_start_rtl.patch``) from the patched RTL into
the frozen routed partition (``build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.odb``,
written at 09:50) and through a full sign-off of the result. The stage is ``make channel-late-eco
ECO_FROZEN_TARGET=`` on 6 threads, followed by ``make channel-eco-changes`` and ``make
channel-eco-signoff``. The frozen stages were current and were not rebuilt.

What the stage did
------------------

The comparison of the frozen and the patched synthesized netlist found 96 endpoints that differ (16
added, 16 undecided, 64 changed), the same as in the earlier attempt. The 64 changed endpoints are the
retry controller's state and the four retry RAMs' read addresses. The 16 undecided ones are CRC
registers whose XOR trees the mapper built another way, and their cones are copied as well.

The patch step copied 1,228 cells from the patched netlist, removed 1,106 dead ones and added the eight
new registers (``oldest_slot[5:0]``, ``replay_back[1:0]``) on ``clknet_leaf_19_clk_regs`` and
``clknet_leaf_20_clk_regs``, in the scan chains behind ``retired_slot`` flops. Legalization of the new
cells, with every other cell locked, gave a maximum displacement of 14.3 um. The timing step then
repaired on extracted parasitics. It inserted 9 slew buffers and 18 hold buffers and resized 7 gates on
the failing setup paths, 6 of them to a faster threshold.

From the frozen to the ECO database, ``make channel-eco-changes`` printed::

  ECO_CHANGES cells_added 1263, cells_removed 1106, cells_resized 5, cells_moved 4, fill_added 2153,
  fill_removed 1807, fill_changed 754, nets_rerouted 12739, nets_added 1263, nets_removed 1106

Four of the five resized cells (``place4329``, ``place4333``, ``_37986_``, ``_38003_``) were moved by up
to 5.8 um in the repair's legalization. The generated except list holds the 1,106 removed cells,
the 4 moved ones and the 8 new registers.

Route
-----

The earlier attempt routed only the changed nets, with every other net held as special wiring, and
never finished within its memory (see the table below). We went back to the frozen flow's own way: an
incremental global route around the edits, the wires of the changed nets and of every cell within 5 um
of a new or moved cell destroyed, and one detailed route of the whole partition with
``-droute_end_iter 64``.

=====================================  ==========  ===========  ==========  ================
Route                                  Nets freed  Elapsed      Peak        Violations at end
=====================================  ==========  ===========  ==========  ================
patch, held nets in bands (earlier)    3,673       stopped      9.8 GB      724 (first band)
patch, whole partition                 14,390      18 min 26 s  12.7 GB     0
timing repair, whole partition         6,999       14 min 49 s  13.9 GB     0
=====================================  ==========  ===========  ==========  ================

The whole stage took 45 minutes (compare 22 s, patch 1,262 s, extract 23 s, timing 1,100 s, final
report and GDS 89 s). Antenna checking after the second route found no violation, so no diode was
added.

Timing
------

The flow's own figures on extracted parasitics, from ``eco_timing.txt``::

  routed slow: setup -25.4 ps, hold 22.0 ps, setup tns -367.1 ps
  routed fast: setup 179.2 ps, hold -32.2 ps, setup tns 0.0 ps
  repaired slow: setup -7.2 ps, hold 22.8 ps, setup tns -43.7 ps
  repaired fast: setup 177.9 ps, hold -5.5 ps, setup tns 0.0 ps

One round of repair left the partition 7.2 ps short of setup at SS and 5.5 ps short of hold at FF.

Sign-off
--------

``make channel-eco-signoff ECO_FROZEN_TARGET= SIGNOFF_FLAGS="-j 3 --record"`` ended in::

  FAIL  slack        33 of 36 items passed, 203 s
          fail setup/func/SS: -0.007233 ns (at least 0), u_regs.cfg_wr_shift[4]$_SDFFE_PN0P_/QN to u_wr_side.u_wr_path.u_encode.encoded_data[58]$_DFF_P_/D; 8 of 12986 endpoints miss, by 0.04368 ns in all
          fail hold/func/FF: -0.005474 ns (at least 0), u_wr_side.u_retry_ctrl.replay_next[4]$_SDFFE_PN0P_/QN to u_wr_side.g_ram[2].u_ram.u_macro/raddr_in[4]; 2 of 12986 endpoints miss, by 0.00981 ns in all
          fail hold/shift/FF: -0.005474 ns (at least 0), u_wr_side.u_retry_ctrl.replay_next[4]$_SDFFE_PN0P_/QN to u_wr_side.g_ram[2].u_ram.u_macro/raddr_in[4]; 2 of 12982 endpoints miss, by 0.00981 ns in all
  SIGNOFF FAIL dgb_channel_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them frozen (7 of 7, with the except list above), routing, drc, lvs,
equiv, rtl, bench, gatesim and the retry loop goal (``bench_retry_loop_cycles=7`` against 8). The
slack figures equal the flow's own after repair to the picosecond. The hold miss is on a new cone, from
the replay pointer to a retry RAM's read address, and the RAM's timing view is typical only, so that
figure is an estimate. The record item was not compared, since this was the first run of the ECO
configuration, and its 18 figures were written to ``runs/signoff.csv``.

Not checked
-----------

A second round of timing repair was not run, so the ECO is not signed off. It would need a larger hold
margin than the 3 ps in ``eco_timing.tcl``, because the routed hold repair came out 8.7 ps worse than
estimated. The rtl check rests on 20,000 random cycles for 33 CRC compare points, drc ran on 36 of the
die's 128 windows, and mutants left three survivors in the read FIFO and the register block.
