Integration notes
=================

Mundilfari-DGB is delivered as one hard block, ``dgb_top``, 310.112 x 734.56 um in
ASAP7, with its eight channel partitions (``dgb_channel``, 79.164 x 158.22 um)
placed and merged inside it. The memory controller connects on the south edge,
the PHY of each channel on the west edge (even channels) or the east edge (odd
channels) beside its partition, and the management fabric and scan on the north
edge. Signals are routed on M2 to M7, and M8 and M9 carry the supplies. The port
behaviour is specified in ``interface.rst`` and the floorplan and clocking in
``plan.rst``. These notes give what chip integration needs to place, connect,
clock, power and time the block.

The partition is handed over as well, for flat timing of the block and for
teams that place the channel on its own. Its views describe the same master
that is placed eight times inside the top.

The partition and its late ECO are signed off (``SIGNOFF PASS``,
``runs/channel_route_04.rst``, ``runs/channel_eco_03.rst``). The top, with the
ECO'd partition, is routed and has its GDS, and it meets setup, hold, slew,
clocks and lvs in sign-off, but it is not signed off: routing and drc fail on
10 spacing markers of its timing ECO's wires, and the tool's IR item is open
(``runs/top_eco_02.rst``, and the weaknesses at the end of these notes). The
views are those of the delivered databases, the ECO'd partition and the top with
it (``make handoff-eco``).

Hand-off views
--------------

``make handoff`` collects or writes every view into ``build/handoff/dgb_channel/``
and ``build/handoff/dgb_top/``, checks that each one is present, not empty and
names its design, and lists them with size, SHA-256 and source in
``build/handoff/MANIFEST.txt``. The source databases are make variables
(``HANDOFF_CHANNEL_DB``, ``HANDOFF_TOP_DB``, ``HANDOFF_TOP_SIGNOFF`` and the
others in ``flow/handoff.mk``), so the ECO'd databases are handed over by
naming them.

==============================  ===========================================  =============================================
View                            Files                                        Source
==============================  ===========================================  =============================================
GDS                             ``dgb_channel.gds``, ``dgb_top.gds``         the flows' final GDS; the top's holds the
                                                                             partitions' layout
LEF                             ``dgb_channel.lef``, ``dgb_top.lef``         abstracts written from the final databases
                                                                             (``flow/dgb_channel/views.tcl``,
                                                                             ``flow/dgb_top/views.tcl``)
Liberty                         ``<level>_slow.lib``, ``_typ.lib``,          ``write_timing_model``, one corner a session,
                                ``_fast.lib``                                with the clock alone in the SDC
netlist                         ``dgb_channel.v``, ``dgb_top.v``             the final netlists, without taps and fill
SPEF                            ``<level>_slow.spef``, ``_typ.spef``,        sign-off's extraction
                                ``_fast.spef``
SDC                             ``<level>_func.sdc``, ``<level>_shift.sdc``  each mode read on the final database and
                                                                             written back as one file
==============================  ===========================================  =============================================

The corners are SS at 0.63 V and 100 C (slow), TT (typ) and FF (fast). ASAP7 has
one set of extraction rules, so the three SPEF files of a level are the same
extraction. The SDC files are in ps and fF, the units of the kit's Liberty. Each
has every part that the mode's constraints source, and port delays with a
``-reference_pin`` at the register whose clock arrival is nearest the level's
mean (see *Port budgets*), so they serve only with the netlist and parasitics
handed over with them.

The top's timing views were written without a driving cell on ``clk``, because
``write_timing_model`` counts the clock port's driver into every arc. The chip
applies its own uncertainty, derates, drivers and loads to them. Every arc of
a view starts or ends at ``clk``, so the block's own clock insertion is inside
each one.

Ports and pins
--------------

Every signal pin of the top lies on the die edge, 0.5 um long. Every
functional input is captured, and every output launched, by a register near its
pin: a station register, a router register or, for the PHY lanes, the
partition's pin register. Only ``cfg_req_ready`` and ``cfg_rsp_valid`` pass one
AND gate with the router's port reset on the way out. The
table gives the edges as they stand in ``build/dgb_top/final.odb``
(``make handoff-report``, ``build/handoff/reports/dgb_top_pins.txt``). Positions
are in um along the edge, from the die's south-west corner.

=======================================  =====  =======  ===========================================
Ports                                    Edge   Layer    Place
=======================================  =====  =======  ===========================================
``dfi_*``, eight channels                south  M5, M7   one slice of 37.6 um a channel, from the
                                                         west: 0, 2, 4, 6, then 7, 5, 3, 1
``clk``                                  west   M4       384.03 up, in the plain channel between
                                                         pairs 1 and 2
``rst_n``                                south  M5       between the slices of channels 6 and 7
``phy_wrdata``, ``phy_wrdata_en``,       west   M4       level with the partition's pin on the same
``phy_rddata``, ``phy_rddata_valid``     east            net, 5.456 um away with the port's buffer
                                                         between; pair k (channels 2k and 2k + 1)
                                                         from about 59.8 + 164.2k to 215.6 + 164.2k
``phy_sb_*``, ``phy_train_*``            west   M6       the M6 bands that the partition keeps free,
                                         east            pair k from about 68.0 + 164.2k to
                                                         210.5 + 164.2k
``cfg_*``                                north  M5       124.6 to 167.2
``scan_en``, ``test_mode``               north  M5       167.8 and 168.3
``scan_in``, ``scan_out``                north  M5       83.9 to 219.2, around the ``cfg_`` ports
=======================================  =====  =======  ===========================================

The supplies are the top's M9 straps, 1.6 um wide and running the full height
of the die, VDD and VSS alternating every 4 um. They are the ``VDD`` and
``VSS`` pins of ``dgb_top.lef``. The abstract closes every layer from M1 to M9
over the whole die, so nothing of the chip may route across the block.

The partition's pins are all on M4. Its west edge, which faces the spine, holds
the DFI, configuration, clock, reset and scan pins, and its east edge the PHY
lanes. ``clk`` is at the middle of the west edge (79.116 um). Its supply pins
are M6 straps, 20 for each rail, which the top joins from M7.

Pin order
~~~~~~~~~

Each DQ lane crosses the partition at one height. On the partition's west edge,
lane d (0 to 15) holds ``dfi_wrdata`` and ``dfi_rddata`` bit 64(u/4) + 16(u%4) + d
for UI u = 0 to 15, the write bit and then the read bit of each UI, upward. Its
east edge holds ``phy_wrdata`` and ``phy_rddata`` bit 16d + u in the same order at
the same heights. Byte 0 (lanes 0 to 7) fills the south half and byte 1 the
north half. Above each byte's eight DQ lanes come, on the east edge, its DBI
lane (write and read bit of each UI), its EDC lane and then ``phy_rddata_valid``
and ``phy_wrdata_en[7:0]`` (byte 0) or ``phy_wrdata_en[15:8]`` (byte 1). On the
west edge the same two gaps hold the DFI enables, stall, replay marks, read
valid and CRC error, ``rst_n`` and the configuration request (south gap), and
the configuration response and the scan ports (north gap).

The top's PHY lane ports repeat the partition's east-edge order at the same
heights, since even partitions are mirrored about the vertical axis and keep
their heights. The DFI slice of each channel repeats the partition's west-edge
order along x, from west to east for channels 0, 2, 4 and 6 and from east to
west for channels 7, 5, 3 and 1, so the two halves of the south edge mirror
each other about ``clk``. The sideband and training ports of a channel run
upward in the order ``phy_sb_rx_data``, ``_rx_ready``, ``_rx_valid``,
``phy_sb_tx_data``, ``_tx_ready``, ``_tx_valid``, ``phy_train_ctrl``,
``phy_train_status``, each bus from bit 0. On the north edge, from the west, come
the scan chains of channels 6, 4, 2 and 0, the ``cfg_`` ports, ``scan_en``,
``test_mode``, the top's chains 64 to 71 and the chains of channels 1, 3, 5 and
7, each chain's input and output side by side.

Clock
-----

The block has one clock, ``core_clk`` on ``clk``, at 941 ps in the functional
mode and 10 ns in scan shift. ``clk`` enters on the west edge at mid-height, in
the plain channel between pairs 1 and 2, and the chip's clock must reach the
block there, between the PHY macros of channels 2 and 4. A ``BUFx24`` trunk runs
from a root buffer beside the port to the middle of the spine and on north and
south, with a tap at the DFI band, at each pair and at the router. Each tap
drives a local tree for its registers and one for its clock gates, and a branch
buffer at each pair's tap drives each partition's clock pin
(``flow/dgb_top/clock_trunk.tcl``). Every tap and branch is padded so that the
top's registers and the partitions' registers see the edge together, each
partition pin earlier by the partition's own insertion delay.

To the chip the block is therefore one large clock sink. Its mean insertion at
the registers is what the chip's tree must allow for when it balances ``clk``
against the controller's and the PHYs' registers. The figures below are
arrivals from ``clk`` in the functional mode, with the SDC's ``BUFx4`` driving
``clk``, sign-off's parasitics and no derate (``make handoff-eco-report`` on
``build/dgb_top_eco/final.odb``, the top of ``runs/top_eco_02.rst`` with the
partition of ``runs/channel_eco_03.rst``; ``build/handoff/reports/dgb_top_clock_*.txt``).
Port registers are the registers right behind each input and ahead of each
output. The partition pins' arrival is that of the PHY lane registers less the
partition's mean insertion from its views (206.1, 160.5 and 135.0 ps).

====================================================  ==============  ==============  ==============
Arrival at (ps)                                       SS              TT              FF
====================================================  ==============  ==============  ==============
every register of the top, mean                       494.7           382.1           317.4
top port registers, fewest to latest                  457.3 to 533.8  355.2 to 408.9  296.5 to 344.5
station clock gates behind ``dfi_wrdata_en``          from 457.3      from 355.2      from 296.5
partition clock pins                                  305.1 to 325.3  237.5 to 246.2  198.3 to 201.3
partition alone, its registers, mean                  226.2           171.2           140.8
partition alone, its port registers                   221.4 to 273.2  163.4 to 218.1  130.7 to 188.1
====================================================  ==============  ==============  ==============

Sign-off measures the skew of the port registers against the mean, midway
between early and late arrival: 27.6 ps at SS, 17.8 ps at TT and 19.6 ps at FF
for the top, and 37.8, 39.6 and 41.1 ps for the ECO'd partition, all within the
plan's 47.05 ps (sign-off of ``dgb_top`` in ``runs/top_eco_02.rst`` and of
``dgb_channel_eco`` in ``runs/channel_eco_03.rst``). Flat timing of both levels
finds each ECO'd partition's registers -11.6 to +7.8 ps from the top's mean at
SS and -8.9 to -6.2 ps at FF, within the 47 ps (``make top-eco-flat-timing`` on
the sign-off layouts of both ECO'd levels, ``runs/top_eco_02.rst``).

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's own
registers, set in the SDC with ``-reference_pin`` at the register nearest that
mean at each corner (``at_mean_arrival`` of sign-off's ``sdc.tcl``). At the top
that reference register, the one nearest the mean, is
``g_spine[6].u_station0/dfi_rddata_out[162]``, and sign-off's arrival at it is
495.2 ps after ``clk`` at SS, midway between its early and late arrival under
the 5% derate (sign-off of ``dgb_top`` in ``runs/top_eco_02.rst``). This is
not the 494.7 ps of *Clock*, which is the mean over every register without
derate. All minimum delays are 0 ps. The top's budgets are the
specification's outside delays at the subsystem edge, and the top keeps the
rest of the period less the 28 ps setup uncertainty. The partition's follow *Physically Aware Synthesis and Hierarchical Design*,
section 3, as derived in ``plan.rst`` (*Partition port budgets*).

===========  ==============================================  ============  ============  ========================================
Level        Ports                                           Input (ps)    Output (ps)   Derivation
===========  ==============================================  ============  ============  ========================================
dgb_top      ``dfi_*``                                       376           376           40% of 941 ps outside, 537 ps inside
dgb_top      ``phy_*`` (lanes, sideband, training)           424           424           45% of 941 ps outside, 489 ps inside
dgb_top      ``cfg_*``                                       471           471           50% of 941 ps outside, 442 ps inside
dgb_top      ``rst_n``, ``scan_*``, ``test_mode``            471           471           the configuration link's budget
dgb_channel  west: ``dfi_*``, ``cfg_*``, ``rst_n``,          565           565           60% of 941 ps to the top's stations and
             ``scan_*``, ``test_mode``                                                   wire, 348 ps inside
dgb_channel  east: ``phy_*``                                 534           534           the top's 424 ps and its 110 ps port
                                                                                         strip, 379 ps inside; 4.4 fF on outputs
both         every port, shift mode                          3,000         3,000         30% of the 10 ns shift period
===========  ==============================================  ============  ============  ========================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF, at both levels, with the exception above. The budgets are held in
``constraints/<level>/`` and in the ``[[timing.port]]`` tables of
``signoff/dgb_top.limits.toml`` and ``signoff/dgb_channel.toml``.

Because each budget counts from the mean arrival and OpenSTA gives no
common-path credit between a port's reference register and the capturing one,
every port path pays the 5% derate on the whole arrival, about 37 ps at SS at
the top.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must meet the input
budget above like any port, and the testbench holds it low for 8 cycles; no
shorter pulse was run. The sequence, with edge k the first at which ``rst_n`` is
sampled 0 and edge r the first at which it is sampled 1 again:

#. From edge k, station 0 in the DFI band, which takes ``rst_n`` straight from
   the port, holds every ``dfi_retry_stall`` at 1 and every
   ``dfi_rddata_valid`` and ``dfi_wrdata_sent`` at 0.
#. From edge k + 1 the router and each station's link and sideband handshakes,
   which take ``rst_n`` registered twice, hold ``cfg_req_ready``,
   ``cfg_rsp_valid``, ``phy_sb_tx_valid`` and ``phy_sb_rx_ready`` at 0, up to
   cycle r + 1. A word that moves at edge k or k + 1 on those links is lost
   without a response.
#. The reset reaches every partition through both stations in the same cycle,
   and each partition registers it once more at its pin.
#. After release, ``cfg_req_ready`` and ``phy_sb_rx_ready`` rise in cycle
   r + 2. Each channel keeps its stall at 1 for the time that ``interface.rst``
   gives under *rst_n*, so that read bursts from before the reset are
   discarded. The controller's read round trip must be shorter than that.

Each channel also has a datapath reset of its own (register ``DP_RESET``),
which is specified in ``interface.rst``. The retry RAMs keep their contents over
both resets.

Power
-----

The block has VDD and VSS only, and expects a bump array on M9 above it. The
static drop is limited to 3% per rail for a cell in a partition, and the drops
of the two levels add, so the limit is shared out as below (``plan.rst``,
*IR drop split*). The drop ahead of the bumps belongs to the chip. Sign-off of
the top assumes each rail's bumps 50 um apart in both directions on 16 um pads,
VSS offset from VDD by half a pitch (``signoff/dgb_top.toml``), and 1.5 mW per
retry RAM.

===========  ========================  ==========  ==================================================  ==========================
Level        Share                     At 0.70 V   Measured                                            Run
===========  ========================  ==========  ==================================================  ==========================
dgb_channel  1%, M6 pins to cells      7 mV        0.82% VDD, 0.99% VSS in sign-off                    ``runs/channel_eco_03``
dgb_top      2%, bumps to partition    14 mV       1.74% VDD, 1.15% VSS (``make top-eco-ir``);         ``runs/top_eco_02``
             pins and top cells                    sign-off reads 4.77% and 4.54% with each
                                                   partition's current fed at one point of each
                                                   strap
===========  ========================  ==========  ==================================================  ==========================

Sign-off of the top with the frozen partition puts the block's power at
439.2 mW at TT on the workload run, with each partition at 48.46 mW of its own
run (``runs/signoff.csv``, ``runs/top_eco_02.rst``). The ECO'd partition's run
reads 48.63 mW; the total of the top with it was not recorded.

Scan and test modes
-------------------

The block has full scan on ASAP7's ``SDFH`` flops, which have only an inverted
output, so every chain inverts at each flop. There are 72 chains, 64,049 flops
in all (``make top-eco-scan-flush`` on the delivered databases of
``runs/top_eco_02.rst``):

=========================  ==================================================  ==========
Chains                     Registers                                           Length
=========================  ==================================================  ==========
8c to 8c + 7 (c 0 to 7)    chain 0 to 7 of ``u_channel<c>``, with a plain      792 to 794,
                           register of the top at each end beside the ports    and 799
64 to 71                   the top's stations and router                       1,657 or
                                                                               1,658
=========================  ==================================================  ==========

===========  ===========  =============  =============  =====================================================
Mode         ``scan_en``  ``test_mode``  Clock          Use
===========  ===========  =============  =============  =====================================================
``func``     0            0              941 ps         operation
``shift``    1            1              10 ns          scan shift: clock gates open, retry RAM writes held off
===========  ===========  =============  =============  =====================================================

A capture cycle should keep ``test_mode`` at 1 with ``scan_en`` at 0, so that
the retry RAMs are not written. It has no constraints of its own in the
hand-off. The
RAMs are not on the chains, and the block has no memory test.

Known weaknesses
----------------

- The top is not signed off. Its timing ECO (``runs/top_eco_02.rst``) left 10 spacing markers between
  5 of its routed nets and their neighbours, near the DFI ports on the south edge, which sign-off's
  routing and drc items find. Its setup margin at SS is 29.9 ps, on the read data from station 1 to
  station 0 of channels 6 and 7 across about 590 um of spine wire, now on LVT repeaters.
- The partitions' timing views hold each arc's longest delay, and the top reads them for hold as well.
  The top's SDC therefore derates the partition's arcs by 0.85 on the early side. An integrator who
  times the block on its hand-off Liberty should keep that derate, or time hold flat.
- The chip's tree has to absorb the block's clock insertion (*Clock*), and
  every port path pays 5% variation on all of it.
- Each partition's configuration link moves at most one word every second
  cycle, and the router waits without limit for a PHY sideband answer, so a
  PHY that never answers blocks the ``cfg_`` link.
- The retry RAM has a typical-only timing model, so its arcs at SS and FF are
  the typical ones derated by 10%.
- The partitions' IR drop in the top's sign-off run is an open tool item; the
  project's own check stands in for it.
