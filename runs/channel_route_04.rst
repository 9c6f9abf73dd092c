Partition route 04: timing ECO for the 534 ps build
===================================================

The rebuild of ``dgb_channel`` with the PHY-edge budget of 534 ps (``runs/top_route_09.rst``) failed
sign-off by 1.9 ps of clock slew at TT on three pins and 2.7 ps of data slew at SS on one pin. Both
misses sat where the partition's timing ECO (``flow/dgb_channel/timing_eco.tcl``) did not reach, so the
ECO was extended and ``make channel-views`` ran again from the routed database of that build.

Causes and fixes
----------------

The read FIFO's output leaf (``clknet_leaf_5_u_rd_path.u_fifo.output_clk``) had 20 sinks over 133 um.
The ECO split it once, and the half that kept the old buffer still spanned 65.1 um, with 61.9 ps of slew
at TT. The split now repeats on both halves until no leaf spans more than 60 um; on this build that took
13 splits, three of them second splits.

Chain 5 ends 120.6 um from its ``scan_out`` port buffer, and that wire reached 322.7 ps at SS. A chain
tail longer than 40 um now gets a ``BUFx4`` at its middle (seven of the eight chains).

The first run of the new ECO then missed hold by 0.65 ps at FF on one shift path: the second split of
a FIFO entry leaf left a half with 7 sinks, whose earlier clock launched into a flop on another leaf::

    fail hold/func/FF: -0.000651 ns (at least 0), u_rd_path.u_fifo.g_entry[1].stored_q[120]$_DFF_P_/QN
         to u_rd_path.u_fifo.g_entry[1].stored_q[72]$_DFF_P_/SI; 1 of 12970 endpoints miss

Every SI pin whose flop and scan predecessor hang on different leaves, one of them split by the ECO, now
gets a ``BUFx2`` in front of it (106 pins on this build).

The ECO routed 15,782 nets again. Its detailed route took 15 min 47 s at 13.7 GB peak, and the views
were written again, one corner a session.

Results
-------

``make channel-signoff SIGNOFF_FLAGS="-j 3 --record"``, on the final ECO:

======================================  ========================  ========================
Figure                                  ``top_route_09`` build    this run
======================================  ========================  ========================
Setup slack, SS                         +11.3 ps                  +30.2 ps
Hold slack, FF                          +1.4 ps                   +2.6 ps
Clock slew at TT, worst                 61.89 ps (3 pins over)    36.1 ps
Data slew at SS, worst                  322.7 ps (1 pin over)     254.7 ps
Port register skew, SS                  within 47.05 ps           36.7 ps
Die                                     12,525 um2                12,525 um2
======================================  ========================  ========================

That run passed every item except clocks and electrical, which failed only on their pending rows,
since nothing under them failed any more::

    fail pending/*: nothing fails under the pending row dgb_channel:clocks: remove the row
    fail pending/*: nothing fails under the pending row dgb_channel:electrical: remove the row

The rows are removed from ``signoff/pending``, and sign-off ran again for its verdict (below).

Insertion delay of the new views (``build/dgb_channel/views/insertion_*.txt``)::

    corner fast clock pins 6329 insertion min 119.5 mean 134.3 max 205.2 ps
    corner slow clock pins 6329 insertion min 192.5 mean 205.1 max 308.9 ps
    corner typ clock pins 6329 insertion min 146.9 mean 159.7 max 242.5 ps

The Liberty views moved by about 0.3 ps against the views that ``runs/top_route_10.rst`` was built
on (for example the first ``dfi_*`` arc, 243.25 ps before and 243.59 ps after).

Verdict
-------

With the two rows removed, ``make channel-signoff SIGNOFF_FLAGS="-j 3 --record"`` ran again on the same
database and printed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its 18 figures (setup +30.2 ps, hold +2.6 ps, 48.46 mW, 203,750 um of wire).
