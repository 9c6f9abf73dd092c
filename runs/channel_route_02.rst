Partition route 02: RAM clock buffers, denser RAM grid, and a timing ECO
=========================================================================

This run took ``dgb_channel`` from synthesis to GDS again with the fixes of ``channel_route_01``: a clock
buffer for each RAM, fed from the input of the nearest leaf buffer, M5 straps every 1.08 um over the
RAMs, and three M6 strap pairs in each gap between the reserved bands. The full sign-off of the routed
database left two small misses, for which a scripted ECO on that database was written
(``flow/dgb_channel/timing_eco.tcl``, ``make channel-eco``).

Two tries on the way
--------------------

The first RAM clock buffer was fed from the leaf's output net. That added a stage to the RAM clocks,
clocked them some 20 ps late, and together with a hold margin of 15 ps ran hold repair at the clock
tree out of buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6816 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The buffer now takes the leaf buffer's input, so it stands in for the leaf, and the margin is back at
10 ps. The tree step then added 6,781 hold buffers for 2,424 endpoints.

Routing
-------

Detailed routing took 23 minutes and ended clean::

    iteration   0     1    2    3   4
    violations  9553  880  437  13  0

Sign-off before the ECO
-----------------------

``signoff run signoff/dgb_channel.toml --record`` on the routed database passed 24 items, among them
drc, lvs, ir, power, electrical and corners. Against ``channel_route_01``:

==============================  ======================  ======================
Figure                          channel_route_01        this run, before ECO
==============================  ======================  ======================
Setup slack, SS func            +77.5 ps                +60.8 ps
Hold slack, FF func             +0.2 ps                 -1.65 ps
Clock slew at TT, worst         79.7 ps, 6 pins         60.5 ps, 2 pins
IR drop, VDD / VSS              1.22% / 1.25%           0.82% / 0.84%
Placed cells                    38,178                  38,575
Utilization (cells and RAMs)    51.8%                   52.6% (signoff)
Power, func workload            48.3 mW                 48.3 mW
==============================  ======================  ======================

The drop now peaks at the clock buffer of the RAM of lanes 12 to 15, at 5.9 mV. The misses were::

    fail hold/func/FF: -0.00165 ns (at least 0), scan_in[0] to u_wr_side.u_wr_path.u_input.wrdata_q[0]$_DFF_P_/SI
    fail slew/func/TT: 60.52 ps (at most 60), u_wr_side.u_wr_path.u_encode.encoded_data[120]$_DFF_P_/CLK;
         2 of 6325 pins over

The hold path runs from the port, whose minimum delay is 0, through its port buffer straight to the
first flop of chain 0. The slow clock edge is on a leaf of the encoder's gated clock whose 12 sinks
span 88 um.

The ECO
-------

The ECO stage reads the routed database, puts a buffer in front of the first flop of each chain whose
head net feeds a flop directly (six of the eight), and splits each clock leaf whose sinks span more than
60 um: a second buffer of the same kind, fed from the same net, takes the far half of the sinks. Ten
leaves qualified. It then legalizes the new cells with every other cell locked, removes the wires of
every net whose pins changed, routes them again with the rest held (``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route``), places the fill and writes the
database of the flow variant ``timing_eco``, whose final report and GDS come from the stock steps.

Three tries stopped in detailed routing on the same pin, of a flop that the ECO had not touched::

    [ERROR DRT-1231] Pin u_wr_side.u_retry_ctrl.u_queue.ring\[7\]\[27\]$_DFFE_PP_/SE does not have access point

The first try let the legalizer move the neighbours; the second locked them; the third also placed
the hold buffers beside their port buffers and kept two sites clear around each new cell. The flop
stands 5 um from where the encoder leaf's clone goes. The fourth try also routes again every net of the
cells within 5 um of a new cell, 5,004 nets in all, and it completed in 18 minutes::

    iteration   0     1    2    3  4
    violations  4006  216  156  2  0

Its sign-off is in ``channel_route_03``.

What was not checked
--------------------

The mutants of this run were the bench's as it stood before its last reset cases were added; the
nine survivors are listed in the README. DRC ran on the windows that sign-off samples.
