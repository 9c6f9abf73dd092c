Partition route 03: sign-off of the timing ECO
===============================================

This is the sign-off of ``dgb_channel`` after the timing ECO of ``channel_route_02`` (flow variant
``timing_eco``), on which the partition's views for the top are now written. The ECO added six hold
buffers at the chain heads and ten clones of clock leaf buffers, and routed 5,004 nets again.

``signoff run signoff/dgb_channel.toml --record`` passed 25 items. Slack and clocks failed only because
their pending rows had nothing left to hold::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dgb_channel:slack: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row dgb_channel:clocks: remove the row

Both rows are removed, and the run is repeated for its verdict (below).

==============================  ======================  ======================
Figure                          before the ECO          after the ECO
==============================  ======================  ======================
Setup slack, SS                 +60.8 ps                +54.8 ps
Hold slack, FF                  -1.65 ps                +0.09 ps
Clock slew at TT, pins over 60  2                       0
Cell area                       5,315.5 um2             5,320.3 um2
Wire length                     200,548 um              200,584 um
Power, func workload            48.34 mW                48.35 mW
IR drop, worst rail             0.84%                   0.84%
Placed cells                    38,575                  38,591
Mutants caught, all / control   90% / 70%               100% / 85%
==============================  ======================  ======================

The mutant figures of the run after the ECO come from the bench with its new checks
(``tb/dgb_tb.sv``, commit ``36924c9``).

The hold margin that the ECO leaves is small, 0.09 ps at the fast corner. Flat timing, which reads a
few ps worse inside a partition than the partition alone, has not been run, so the partition may need
more hold margin once the top is routed.

Insertion delay of the views, from ``build/dgb_channel/views/insertion_*.txt``::

    corner slow clock pins 6329 insertion min 188.2 mean 204.7 max 270.1 ps
    corner typ  clock pins 6329 insertion min 146.2 mean 159.4 max 205.1 ps
    corner fast clock pins 6329 insertion min 119.5 mean 133.9 max 168.8 ps

Verdict of the repeated run
---------------------------

With the rows removed, ``make channel-signoff`` gave::

    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its worst paths::

    setup, SS func  u_regs.cfg_wr_shift[4] -> u_wr_side.u_wr_path.u_encode.encoded_data[143]   +54.8 ps
    hold, FF func   u_rd_path.u_fifo.g_entry[0].stored_q[74] -> g_entry[0].stored_q[168]      +0.1 ps

The partition is signed off, on the database from which the top's views are written.
What sign-off does not judge here is listed in its notes: DRC ran on the windows it samples, LVS traced
metal and vias to the cells' pins (ASAP7 has no LVS deck), and the retry RAM's timing and power come
from its typical-only view and ``power.macro_mw``.
