Channel ECO 03: the EDC check queue's valid clear
=================================================

The late ECO now carries a second change of the partition's RTL, ``eco/retry_queue_rtl.patch``. In the
frozen queue (``rtl/dgb_retry_queue.sv``) an entry's valid bit stayed set after the entry was read, until the
write pointer came round 32 cycles later. The read pointer is the write pointer less ``EDC_LAT``, so a raised
``EDC_LAT`` moved it back over entries already read and presented their checks a second time. On an idle
channel that gave a false replay, at ``RETRY_LIMIT`` 0 the retirement of slot 5, which was never written, a
replay of 63 slots of stale RAM contents and a stall held at 1. The ECO'd queue clears each entry's valid bit
as it is read; the write wins where both pointers name one entry (``EDC_LAT`` 31).

The stage starts from the frozen partition rebuilt in ``runs/top_route_13.rst``, which repeats
``runs/channel_route_04.rst``.

Function
--------

``eco/retry_queue_tb.patch`` adds the bench run ``+test=settings``. It raises and lowers ``EDC_LAT`` (1 and
31), ``WR_SHIFT`` (0 and 63), ``RD_LAT`` (12 and 40) and the slips on idle channels, with the data word on
``cfg_req`` 0 to 35 or 39 cycles after the channel's last check or read, at ``RETRY_LIMIT`` 3 on channels 0 to
3 and 0 on channels 4 to 7. The channel must show no stall, mark, PHY write or read data until 48 cycles
after the change, and the next bursts run at the new value. Its summary on the ECO'd RTL::

    settings: 464 changes on idle channels, 0 of them disturbed the channel

``make eco-bench`` passes eleven runs at both levels. ``make eco-cases`` fails the bench on the frozen RTL and
on each of five broken variants; the new one, ``tests/cases/eco_bench_queue_unmended.patch``, takes the mend
out again and fails only ``+test=settings``::

    ERROR cycle 347: ch0: dfi_retry_stall in cycle 347 on the idle channel, 21 cycles after the data word of
    EDC_LAT from 1 to 31 at RETRY_LIMIT 3, 10 cycles after the last write EDC check in cycle 316
    ERROR cycle 349: ch0: burst marked slot 3 left in cycle 348, where the reference sends nothing

No change of ``RD_LAT``, ``WR_SHIFT`` or the slips disturbed an idle channel, on either queue.

First form of the mend
----------------------

The first form (commit ``595ac10``) cleared ``ring_valid[read_pointer]`` and then set
``ring_valid[write_pointer]``. Synthesis mapped the 32 bits to registers without an enable, whose names differ
from the frozen ones, and the patch step stopped::

    Error: eco_patch.tcl, 34 the patch removes u_wr_side.u_retry_ctrl.u_queue.ring_valid\[0\]$_SDFFE_PN0P_/CLK:
    removed registers are not supported here

The mend is now written per entry with an enable (write, else clear on read), the same function, so that
synthesis keeps the frozen registers and the ECO patches their cones in place.

Stage
-----

``make channel-late-eco`` on 6 threads, from 23:39 to 01:14, beside the top's run: compare 49 s, patch
1,605 s, extract 24 s, timing 3,894 s, final report and GDS 108 s. The compare step listed 128 endpoints: the
96 of the replay start in ``channel_eco_02`` (64 changed, 16 left undecided by the miter and patched as
changed, 16 added) and the 32 ``ring_valid`` inputs, changed. The patch copied 1,345 cells and removed 1,162. The timing rounds
(``eco_timing.txt``), in ps::

    routed:  slow setup -54.5, fast hold -25.2
    round 1: 75 cells, 10,950 nets routed again   slow setup +2.0   fast hold -10.2
    round 2: 11 cells,  4,460 nets routed again   slow setup -0.3   fast hold  +5.4
    round 3:  1 cell,     853 nets routed again   slow setup +7.5   fast hold  +5.2

``make channel-eco-changes``::

    ECO_CHANGES cells_added 1405, cells_removed 1162, cells_resized 32, cells_moved 29, fill_added 2515,
    fill_removed 2013, fill_changed 911, nets_rerouted 14303, nets_added 1405, nets_removed 1162

Sign-off
--------

``make channel-eco-signoff SIGNOFF_FLAGS=--record`` (signoff 1.6d), 30 min::

    SIGNOFF PASS dgb_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the 29 are frozen (7 of 7), slack (36 of 36), electrical, routing, lvs, drc (3 of 3), equiv, gatesim,
bench (14 of 14, with the new run), coverage and mutants (2 of 2; the three control survivors named in the
README). ``runs/signoff.csv`` now holds setup +7.5 ps (was +12.0 ps) and hold +5.2 ps (was +5.1 ps).
From its ``report.json``: ir 0.82% on VDD and 0.99% on VSS (limit 1%), clock slew at TT 35.0 ps (limit
60 ps), port register skew 37.8, 39.6 and 41.1 ps at SS, TT and FF (limit 47.05 ps), coverage 98.3% of lines
and 95.6% of branches, die 12,525 um2, retry loop 7 cycles.

==================  =====================  =====================
                    ``channel_eco_02``     this run
==================  =====================  =====================
synthesis cells     30,882                 30,864
cell area           5,416.2 um2            5,423.5 um2
setup at SS         +12.0 ps               +7.5 ps
hold at FF          +5.1 ps                +5.2 ps
nets routed again   14,235                 14,303
==================  =====================  =====================

Its views in the top (``make top-eco``), the top's sign-off with it and flat timing across both ECO'd
levels were run afterwards, in ``runs/top_eco_02.rst``.

On 2026-12-25 ``make channel-late-eco`` ran again on the partition rebuilt from an empty build folder
(``runs/top_route_13.rst``), beside the top's flow: compare 96 s, patch 2,797 s, extract 41 s, timing
7,457 s, final report and GDS 238 s. Its last timing round repeated this record's figures::

    repaired slow: setup 7.5 ps, hold 21.0 ps, setup tns 0.0 ps
    repaired fast: setup 181.8 ps, hold 5.2 ps, setup tns 0.0 ps

Its sign-off was not run again.
