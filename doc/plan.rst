Mundilfari-DGB plan
===================

Mundilfari-DGB is the data gearbox between a GDDR6 memory controller and eight
x16 PHY hard macros. Each channel moves one 32-byte burst per cycle in each
direction at 1.0625 GHz (941 ps), so the eight channels carry 272 GB/s each
way. The design is built in ASAP7 with OpenROAD-flow-scripts in two levels. A
channel partition, ``dgb_channel``, is hardened once and placed eight times
around a spine. The top, ``dgb_top``, holds the spine's pipeline stations, the
configuration router and the reset distribution.

What is seen at the ports and in the registers is specified in
``interface.rst``, which wins wherever the two documents differ. This document
describes the structure behind it: the pipeline, the floorplan, the clock and
power plan, and the derivation of the main sizes and margins.

RTL freeze
----------

The RTL is frozen at commit ``2e07a34``. A later RTL change needs a reason from
a report, a review or a failing test. At freeze the partition's die is
79.164 x 158.22 um (core 77.004 x 156.06 um) and the top's is
303.2 x 734.56 um (core 302.076 x 732.24 um).

The block and its two levels
----------------------------

A partition contains four units. The write path turns the four DFI phases of a
burst into 18 PHY lane words, applying the write latency shift, DC bus
inversion (DBI) and CRC-8. The read path aligns the 20 returned lanes, checks
the read CRC, decodes DBI and brings every channel to one read latency in an
alignment FIFO. The retry controller keeps the last 64 write bursts in four
64x64 two-port RAMs, compares the returned write EDC with the expected codes
and replays failed bursts. The register block holds the settings and runs the
datapath reset sequence.

The top connects the controller's ports on its south edge to the partitions
through two pipeline stations per channel and direction, routes configuration
packets from the management link to the channels, the PHY sideband links and
its own registers, and distributes ``rst_n``.

The partition is synthesized, placed and signed off on its own, with its
hierarchy kept. No constant or logic may cross its boundary, because all eight
instances must remain copies of one master (*Synthesis Boundary
Optimization*, sections 2 and 4). For the same reason the partition has no
channel number port and no parameter that the top sets. Even channels sit left
of the spine in orientation MY and odd channels right of it in R0, so the
master must close in both orientations.

Names
-----

===============================  ==================================================
What                             Name
===============================  ==================================================
Top level                        ``dgb_top``, ``signoff/dgb_top.toml``,
                                 ``designs/dgb_top.json``
Partition master                 ``dgb_channel``, ``signoff/dgb_channel.toml``,
                                 ``designs/dgb_channel.json``
Partition instances              ``u_channel0`` to ``u_channel7``, channel 2k left
                                 of the spine (MY), 2k+1 right (R0), pair k counted
                                 from the controller end
Clock port and SDC clock         port ``clk``, clock ``core_clk`` in every mode
Modes                            ``func`` (941 ps, ``scan_en`` and ``test_mode``
                                 at 0), ``shift`` (10 ns, both at 1)
Reset                            ``rst_n``, active low, synchronous at both levels
Top port prefixes                ``dfi_``, ``phy_``, ``cfg_``, ``scan_``,
                                 ``test_mode``
Retry memory                     ``fakeregfile_64x64`` (8.36 x 28 um, two ports)
                                 behind ``dgb_retry_ram``
Clock gate                       ``ICGx*_ASAP7_75t_R`` behind ``dgb_clock_gate``
Alignment FIFO depth             ``ALIGN_FIFO_DEPTH`` (D), 2 to 6, set to 2
===============================  ==================================================

The locked limits use the same names, so the SDC names the clock ``core_clk``
and defines exactly the modes ``func`` and ``shift``.

Data format
-----------

A DFI burst is four phases of 64 bits and carries 16 unit intervals (UI) of
the 16 DQ pins. UI ``u`` of DQ ``d`` is DFI bit ``64*(u/4) + 16*(u%4) + d``. A
PHY lane word carries 16 UIs of one pin with UI 0 in bit 0. Write lanes 0 to 15
are DQ and lanes 16 and 17 are DBI of bytes 0 and 1. Read lanes add EDC 0 and 1
as lanes 18 and 19. The transposition is therefore a renaming, and apart from
registers only the inversion and the UI shift lie between a DFI bit and its
lane bit.

A byte is sent inverted in a UI when it holds more than four zeros, and its
DBI pin (active low) is then 0. Each byte lane carries two CRC-8 codes per
burst, one for UIs 0 to 7 and one for UIs 8 to 15, each over the 72 bits of
eight DQ pins and the DBI pin as they appear on the pins. The bit order,
initial value and EDC placement are given in ``interface.rst``, and worked
examples follow at the end of this document.

Partition pipeline
------------------

Every partition input is captured by a register at its pin and every output
comes from one. The edge numbers below count from the capturing register at
the pin (edge 1).

The write-latency shift (``WR_SHIFT``, 0 to 63 UI) is split in two. Its whole
cycles, ``c = WR_SHIFT[5:4]``, delay new bursts before the replay select, and
its UI part, ``WR_SHIFT[3:0]``, is applied at the output. Replayed bursts
therefore skip the cycle delay and keep the UI offset.

====================  ==========================================================
Edge                  Write path, new burst
====================  ==========================================================
1                     DFI input register, enable check
2 to 1 + c            cycle-delay stages (none when c = 0)
2 + c                 RAM write, replay select and DBI encode register
3 + c                 CRC-8 and transposition
4 + c                 UI shift into the PHY output register
====================  ==========================================================

A burst thus reaches ``phy_wrdata`` 4 + c cycles after the partition pin, and
6 + c cycles after the top port.

====  =============================================  ==============================================
Edge  Read path                                      Retry loop
====  =============================================  ==============================================
1     PHY input register (20 lanes)                  first EDC word in the PHY input register
2     second word                                    second EDC word
3     slip alignment (0 to 15 UI per lane)           EDC alignment and compare, mismatch registered
4     CRC check, DBI decode                          decision, with the RAM sampling its read
                                                     address and the replay select registered
5     FIFO write, or bypass to the output            RAM data (unregistered) through replay select
                                                     and DBI encode
6     DFI output register                            CRC-8 and transposition
7                                                    UI shift, PHY output register
====  =============================================  ==============================================

Every alignment stage waits for the second word, because a burst or code that
starts at a nonzero slip or UI offset spans two lane words. The retry loop has
no register of its own between the decision and the replay select. The RAM's
address latch is the decision register, and the RAM's read data goes through
the replay select and DBI encoder into the same register that new bursts use.

Retry protocol
--------------

Every accepted write burst takes the next of 64 slots, numbered from 0 after
each reset, and its unencoded data is written to that slot. When the burst
leaves the PHY output register, its four expected codes and its slot number
enter the EDC check queue. The write EDC returns ``EDC_LAT`` cycles later, is
captured over two words, aligned by the slips of lanes 18 and 19, and compared.
A burst passes when all four codes match.

On a mismatch for slot n the channel raises ``dfi_retry_stall`` and replays
go-back-N. Slots n, n+1 and onward up to the newest accepted slot are read
from the RAMs and sent again in order, one per cycle. Every burst that leaves, new or replayed, is marked at the
top port by ``dfi_wrdata_sent`` and ``dfi_wrdata_slot``, and the controller
issues one write command per mark. Bursts that the
controller sends within its honour window are still accepted, take their
slots and are replayed in turn, so none is dropped. EDC results still due for
slots after n from before the replay are discarded, since those bursts go
again. Replayed bursts are checked like any other, and the stall falls when
the replay has sent the newest slot.

The RAMs form a history rather than a free list. A slot is overwritten only
after its burst's EDC has passed, the two slots before the oldest unchecked
burst are kept as well, and a saturating count of bursts since the last reset
(``HISTORY.VALID``) tells how far back the history is valid. This is what lets
a replay start two bursts before the failing one.

A burst that fails more often than ``RETRY_LIMIT`` allows is retired. Its slot
number goes to ``RETIRED_SLOT``, ``STATUS.RETIRED`` is set, and it counts as
passed, so the history moves on and the channel never hangs on one burst.

The late ECO moves the start of a replay back, because the DRAM can report a
corruption on the EDC of the next burst. A mismatch against the oldest
unchecked slot n, or against a burst before it that the replay sent again,
starts the replay at n - b. The span b counts the bursts that have passed since
the last reset or retirement, up to 2, and the frozen release starts at n.
After a retirement of slot r, a mismatch at r + 1 or r + 2 therefore starts at
r + 1, fewer than two bursts back. Going back further would send the retired
burst again, and a result of a re-sent burst still due at the retirement would
be counted against a slot with no check due (``doc/retry_model.rst``).

Where two events meet on one slot or lane, the outcome is fixed as follows.

==============================================  ====================================================
Events                                          Outcome
==============================================  ====================================================
replay read of the slot written in that cycle   the replay waits one cycle
mismatch during a replay                        the replay is abandoned and its results still due
                                                are discarded. The frozen release restarts from
                                                the slot that failed. The ECO'd design restarts
                                                at the oldest unchecked slot less its span
                                                (n - b), also when the mismatch was that of a
                                                re-sent earlier burst
write EDC due while read data is on the lanes   the write's check counts as a mismatch and
                                                ``STATUS.EDC_COLLISION`` is set
history full of unchecked bursts                the stall is raised at 46 unchecked slots, so the
                                                bursts still in flight and the two kept slots fit
==============================================  ====================================================

The protocol is model-checked in Murphi before the retry RTL is written, with
one model of the messages and one of the retry pipeline cycle by cycle, using
the tables above.

Top
---

Spine stations
~~~~~~~~~~~~~~

The spine carries, for each channel, DFI write data, write enables and read
enables up, and read data, read valid, read CRC error, retry stall and the
replay marks down. Every channel has two stations in each direction. Station 0
sits in the DFI band at the controller end and station 1 beside the channel's
partition. Because the count is the same for every channel, read latency,
write latency and stall timing are the same too. If placed timing of the
farthest pair ever needs a third station, every channel gets it.

Station registers on stall and ready paths reset to the value that accepts
nothing, valid bits reset to 0, and data registers have no reset.

A station's write and read data registers load through a clock gate whose
enable is the OR of the four enable or valid bits that come with the data. The
stage before the station registers that OR beside the bits themselves, so the
hop between the stations ends on the gate's enable pin with no gate after the
wire. A gate's clock pin stands ahead of its registers in the tree, and with
the OR after the wire, station 0's read data gates and station 1's write data
gates of channels 6 and 7 missed setup by up to 67.3 ps at SS
(``runs/top_route_10.rst``). Station 0's write data gate takes the OR of the
port enables directly, and station 1's read data gate that of the partition's
valid bits.

Configuration router
~~~~~~~~~~~~~~~~~~~~

The router sits at the north end of the spine, next to the ``cfg_`` ports. It
keeps one request outstanding and returns one response word per request, so
responses come in request order. Its targets are the eight channel register
blocks, the eight PHY sideband links and its own registers, which also drive
the PHY training buses. Each channel link and each sideband link is a 32-bit
valid/ready pair in each direction with a two-entry skid buffer in every
station it passes. The training bus is quasi-static and is registered once in
the channel's station.

The sideband links and training buses are top nets. They leave the spine at
their channel's pair and cross the partition on the reserved M6 tracks to the
PHY edge, so the partition has no pins for them.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` is registered in the DFI band and passes through the same number of
stations as the data, so every partition leaves reset in the same cycle. Each
partition registers it once more at its pin. Station 0's stall and valid
registers take ``rst_n`` straight from the port, so the DFI ports refuse
transfers from the first edge of the reset. The router at the north end and
the link and sideband handshakes in each station 1 stand up to 735 um from
``rst_n``, so they take it registered twice, in the DFI band and beside
them, and their ports refuse transfers from the second edge. No path runs from
the ``rst_n`` port to a register outside the DFI band. After release each partition
keeps its stall for 64 cycles, so that read bursts from before the reset are
discarded, and the stall at the port falls only when the partition's own stall
has come back through the stations.

Each channel also has a datapath reset in its register block. It raises the
stall, waits for the stations, the honour window and the write pipeline to
drain and for outstanding read enables to be matched, resets the write, read
and retry logic of that channel, and lowers the stall after release.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 82 um wide and 164 um tall in R0. Its west edge faces the
spine and holds the DFI, configuration, clock, reset and scan pins. Its east
edge faces the PHY and holds the PHY lane pins. All signal pins are on M4 and
in lane order on both edges, so lane d's DFI bits on the west edge sit at the
same height as lane d's PHY bits on the east edge. Byte 0 (DQ 0 to 7, DBI 0,
EDC 0) fills the south half and byte 1 the north half. Each lane's data thus
flows straight across, and only the DBI and CRC logic of a byte gathers bits
vertically, within its own half. Pins that belong to no lane (enables, valids,
stall, replay marks, configuration, clock, reset and scan) sit at mid-height
between the byte halves, where the clock pin is.

The four retry RAMs stand in one column about 20 um from the west edge, one in
each quarter of the height, with their pins facing west toward the DFI
registers. Macro m holds lanes 4m to 4m+3 for all 16 UIs, so it lies in the
same quarter as those lanes' pins. A 28 um macro centred in a 41 um quarter
leaves 13 um between neighbouring macros. Each macro's origin lies on a
multiple of 2.16 um, the common grid of the 0.27 um rows and the 0.048 um M4
tracks, so every pin of the macro (0.096 um apart) is on an M4 track. Off that
grid the router could not reach the pins cleanly (``runs/channel_route_01.rst``).
Each macro's two clock pins have a clock buffer of their own, fed from the
register tree.

The partition routes M1 to M6. One third of the M6 tracks is kept free for the
top by routing blockages in evenly spaced horizontal bands, and the
partition's M6 straps lie between the bands. Of the 164 / 0.064 = 2,562 M6
tracks across the partition's height, 854 are kept free. One channel's
sideband and training buses need 84 of them, and the rest serve the top's
jogs from M7 into the spine.

Top
~~~

The top is 310.112 um wide and 734.56 um tall. A DFI band 58.56 um tall runs along the
south edge and holds station 0 of every channel, with the ``dfi_`` ports
and ``rst_n`` on the south edge in channel and lane order. Above it
the four pairs stack with 6 um plain channels between them, within the limit
of 10 um. The spine, 140.9 um wide, runs up the middle to the north edge, where
the ``cfg_``, ``scan_`` and ``test_mode`` ports are. The ``phy_`` ports of each channel lie on the west or
east die edge, 5.456 um from its partition's PHY edge, with a strip of rows
between them for the lane ports' buffers. ``clk`` enters on the west edge in
the plain channel between pairs 1 and 2 (see Clock tree).

Station 0 of each channel sits in the band in a lane of the spine's width,
about 17 um wide, the lanes in the order of the south ports (channels 0, 2,
4, 6, 7, 5, 3, 1 from the west). Each channel's bus then leaves the band
straight up its own lane without crossing another, and the shift from the
ports to the lanes stays in the band, on the short wires from the port
buffers to the station 0 registers and from those registers to the output
ports. Station 1 of each channel stands in a strip of the spine beside its
partition's DFI pins. With station 0 under its own ports, the buses of
channels 0 to 3 turned into the spine at its edges, the edge columns
overflowed and the middle of the spine stayed nearly empty
(``runs/top_route_02.rst``).

The top routes up to M7. Vertical DFI buses for the upper pairs may run on M7
over the partitions, and the top's horizontal jogs and the sideband and
training buses use the reserved M6 tracks.

Clock and power
---------------

Clock tree
~~~~~~~~~~

Every register of the design, in the top and in the partitions, should see the
clock edge at the same time, the target insertion delay ``T``. The partitions
balance their own trees from their clock pins, with a mean insertion delay ``I``
of about 205 ps at SS (the delivered partition's figure at each corner is in
``integration.rst``, *Clock*), so each partition pin must see the clock ``I``
before ``T``. The top's own registers sit
in three places: station 0 of every channel in the DFI band at the south end,
the station 1 strips beside each pair, and the router at the north end. The
farthest of these from any single entry point sets ``T``.

``clk`` enters on the west edge in the plain channel nearest mid-height,
between pairs 1 and 2 (384 um of 734.56 um). From there a trunk runs through the channel to a hub in
the middle of the spine and on north and south. The DFI band and the router
are then about 500 um of trunk from the port, and the partition pins of pairs
0 and 3 about 470 um. With ``clk`` at the south edge beside the DFI ports, the
north pins were about 700 um up the trunk, and ``T`` had to cover that as well
as ``I``. Every port path pays 5% variation on the whole clock arrival at both
of its ends, so a shorter trunk is worth about a tenth of its delay on every
port budget.

The trunk uses ``BUFx24`` repeaters at most 100 um apart. With the clock wires
estimated on M5 (19.3 ohm/um and 0.172 fF/um), a repeater stage costs about
27 ps of cell delay at SS plus the wire's own Elmore delay and the next
repeater's input load. Per micron this falls from 0.8 ps at 50 um to about
0.55 ps at 100 to 150 um, and at 100 um the slew at the next repeater stays
near 55 ps. A tap is a trunk node at the height of each station group: the
DFI band, the middle of each pair and the router. Each tap drives two local
trees that the tree builder builds, one for the ungated registers and one for
the clock gates. Each gate copy drives its 16 registers directly as the tree's
last stage, so its clock pin is only one gate delay ahead of them. At each pair
tap a branch buffer drives the wire across the spine to each partition's pin.

The estimate for ``T`` at SS follows the longest run, to the partition pins
of pairs 0 and 3:

==================================================  ===============
Item                                                ps
==================================================  ===============
root buffer and 150 um from the port to the hub     110
hub to the pair 3 tap, 246 um                       135
branch buffer and 70 um across the spine            35
partition insertion ``I``                           205
``T``                                               485 *(estimate)*
==================================================  ===============

The nearer taps and branches get delay buffers ahead of their tap buffers
until every group's mean arrival meets the latest one at SS
(``flow/dgb_top/clock_trunk.tcl``). On the built tree the band's local tree for
its 4,300 gated registers sets ``T`` rather than the partitions of pairs 0 and
3, and the router's and the pair 3 taps need pads too. The delivered top's
insertion at each corner is in ``integration.rst`` (*Clock*).

Delay buffers are cells, whose delay shrinks to about 0.6 of its SS value at
FF, while the trunk's wire delay does not shrink. Groups with many delay
buffers therefore arrive early at FF. With the entry at mid-height the band and
the router, which hold most of the port registers, both hang at the far ends
of the trunk and need few delay buffers, and the groups that need the most,
pairs 1 and 2, are the nearest.

Skew between a top station and the partition registers it talks to
stays within 5% of the period, 47 ps, in flat timing (*Physically Aware
Synthesis and Hierarchical Design*, section 4). Port budgets count from the
registers' mean clock arrival, and OpenSTA gives no common-path credit between
a port's reference register and the capturing one.

Registers with an enable in banks of 64 bits or more are clock gated through
``dgb_clock_gate``, whose test enable is ``scan_en``.

Power grid
~~~~~~~~~~

The partition grid has M1 and M2 rails, M5 and M6 straps, and supply pins on
M6. The top has M8 and M9 straps over the whole die, fed from an assumed bump
array on M9, with vias through M7 onto the partition pins and onto the spine's
own M5 and M6 straps. Each retry RAM is taken at 1.5 mW, 6 mW per partition
and 48 mW for the 32 RAMs. The RAM draws that power through M4 bars inside
the macro, so the partition's macro grid crosses each RAM with M5 straps every
1.08 um, and each gap between the M6 bands has three strap pairs.

Static IR drop is limited to 3% per rail, shared between the levels as
derived below.

Test
----

Both levels use full scan with ASAP7's SDFH flops, inserted and stitched by the
flow's own scripts in placement order. Synchronous resets keep every register
scannable. The partition has eight chains of about 1,100 flops *(estimate)*. The
top brings all 64 partition chains to its own ports and adds eight chains
through its own registers, 72 chains in all. Chains ``8c`` to ``8c+7`` run
through ``u_channel<c>``, and chains 64 to 71 through the top. Each partition
chain has a plain register of the top at each end, beside the north scan ports,
so the 650 um from the ports to the farthest partition is a register-to-register
path in the functional mode and not a port budget. Shift runs at 10 ns. While ``test_mode`` is 1 the retry RAM write enables are held off.

Sizes and margins
-----------------

Figures marked *(estimate)* rest on the plan's cell counts, the kit's layer
resistance and capacitance with the slow-corner Liberty tables, or the retry
RAM's typical-only timing model. Wire delays use an Elmore estimate of a
repeated wire at the best repeater spacing. At the slow corner with LVT
``BUFx8`` repeaters this gives about 0.46 ps/um on M7 and 0.60 ps/um on M5,
with repeaters every 180 um on M7. A scan flop (``SDFHx2``, LVT) has about
76 ps of clock-to-output and 24 ps of setup.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (taps and fill left out) plus macro area,
over the core area, counted on the placed partition. The outline is sized so
that the placed partition, with scan flops, port and hold buffers and repair,
is at 46%.

==================================================  ===============================
Item                                                Value
==================================================  ===============================
cells at synthesis                                  22,000 *(estimate)*
mean cell area                                      0.217 um² *(estimate)*
standard-cell area at synthesis                     4,770 um²
growth through placement, about a tenth             x 1.10, giving 5,250 um²
retry RAMs, 4 x 8.36 x 28 um                        936 um²
placed cells and macros                             6,186 um²
core area at 46%                                    6,186 / 0.46 = 13,448 um²
2:1 outline                                         82 x 164 um
utilization at synthesis                            (4,770 + 936) / 13,448 = 42%
==================================================  ===============================

The planned counts were corrected after the first full-size syntheses. The
partition's synthesis at D = 2 (``runs/channel_synth_02.rst``) counted 30,779
cells, so the partition is planned at 31,000 with a ceiling of 62,000. The
top's synthesis, with the partitions as black boxes, counted 40,447 cells in
sign-off's size item (``runs/signoff.csv``, ``synth_cells``), most of them the
two stations per direction and channel, so the top is planned at 41,000 with a
ceiling of 82,000. The outline above rests on the first estimate and was kept,
since the placed partition met its utilization.

When the first synthesis reports the cell area ``A``, the width becomes
``sqrt((1.10 A + 936) / (2 x 0.46))`` and the height twice that, rounded up to
whole rows (0.27 um) and sites (0.054 um). After the first placement, the
measured growth replaces the factor 1.10. The outline is then fixed.

Partition pins
~~~~~~~~~~~~~~

The counts come from the port tables in ``interface.rst``.

==========  ====================================================================  =====
Edge        Ports                                                                 Pins
==========  ====================================================================  =====
west        ``dfi_wrdata``, ``dfi_wrdata_en``, ``dfi_rddata_en`` (in)             264
west        ``dfi_rddata``, ``dfi_rddata_valid``, ``dfi_rddata_crc_error``,       269
            ``dfi_retry_stall``, ``dfi_wrdata_sent``, ``dfi_wrdata_slot`` (out)
west        configuration link, 34 in and 34 out                                  68
west        ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,          20
            ``scan_out``
west        total                                                                 621
east        ``phy_wrdata``, ``phy_wrdata_en`` (out)                               304
east        ``phy_rddata``, ``phy_rddata_valid`` (in)                             321
east        total                                                                 625
==========  ====================================================================  =====

A 164 um edge has 164 / 0.048 = 3,416 M4 tracks. With a free track between
neighbouring pins there are 1,708 places, so the west edge is 36% full and
the east edge 37%. On the west edge, 8 lanes x 32 DFI bits = 256 pins fill
each byte half and the other 109 sit at mid-height.

Top south edge
~~~~~~~~~~~~~~

The south edge carries 8 x 533 = 4,264 ``dfi_`` pins, plus ``clk`` and
``rst_n``, 4,266 in all. South-edge pins need vertical layers.

===========================  =====================  =========================
Layer (pitch)                Tracks on 303.2 um     Places, one track apart
===========================  =====================  =========================
M5 (0.048 um)                6,316                  3,158
M7 (0.064 um)                4,737                  2,368
M5 and M7                    11,053                 5,526
===========================  =====================  =========================

Neither layer alone holds 4,266 pins at two-track spacing, and both together
are 77% full, so the pins use both M5 and M7. The edge could not be
narrower than 4,266 / (1/0.096 + 1/0.128) = 234 um. Each channel's slice of
37.9 um holds its 533 pins in about 689 places.

The PHY pins of one channel, 709 with the sideband and training buses, lie on
the die edge beside its partition. That stretch has 1,708 places on M4, so it
is 42% full. The north edge holds 214 pins.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

The width is two partitions, their 2 um to the die edge and the spine:
2 + 79.2 + 140.9 + 79.2 + 2 = 303.2 um, which also covers the 234 um that the south
edge needs. After the RTL freeze each PHY edge was widened by 3.456 um for the
strip of port buffers (see Partition port budgets), twice 1.728 um, the common
multiple of the 0.054 um site and the M3, M5 and M7 pitches, so that the
partitions stay on the same tracks. The die is then 310.112 um wide and
227,796 um2. The height is the DFI band, four pairs and three channels, and
25.12 um above the top pair for the router and the chain end registers:
58.56 + 4 x 158.22 + 3 x 6 + 25.12 = 734.56 um. The band's height is a
multiple of 8.64 um (rows, M4 and M6) and the spine's width of 1.728 um (sites,
M3, M5 and M7), so that the partitions stay on the tracks.

The strip's rows are 2.916 um wide after the partitions' 2 um halo. Each strip
has a pair of M5 supply straps (x = 0.84 and 1.032 um at the west edge, 308.64 and
308.832 um at the east edge) on the M1 and M2 rails, fed from the core grid's M6
straps in the DFI band and in the plain channels between pairs, since the M6
straps stop at the partitions' outer edges.

The spine's width is not set by cell area. Station 1 of a pair is 2 x 533 flops,
about 400 um² against 15,000 um² of spine beside the pair. Its width and the
band's height are set by the wiring. The busiest vertical cross-section is at
the bottom of pair 0, where all 4,264 DFI wires pass. Above pair k the count
falls by the 1,066 DFI wires of that pair and rises by its 336 link, training
and scan wires, which come down from the north. The busiest horizontal one is
at the spine's edges inside the DFI band, since each channel's ports lie under
its own column and the four channels of one side, about 2,100 wires, turn into
the spine there.

The first plan, with a 92 um spine and a 24 um band, counted on M7 over the
partitions for the vertical buses. A wire over a partition can only turn where
the partition's obstructions end, so those tracks serve only buses that run the
full height, and the band had about 1,000 horizontal tracks for the 2,100 wires.
Its first global route (``runs/top_cts_02.rst``) overflowed by 182,395 at the
foot of the spine and over the lower partitions. With the vertical layers of
the spine alone (M3, M5 and M7 at 0.036, 0.048 and 0.064 um, about 64 tracks
a um, 45 after the grid's share) the foot needs about 95 um for the DFI wires
and the station cells' own wiring on top. The horizontal layers (M2, M4 and M6,
about 62 tracks a um, 43 after the grid's share) need about 50 um of band for
the 2,100 turning wires.

Station count
~~~~~~~~~~~~~

The longest hop runs from station 0 in the DFI band to station 1 of pair 3.
Its wire goes up about 680 um and across up to 140 um, from the channel's
slice of the south edge to the spine, 820 um in all.

=================================================  ===============
Farthest hop, two stations                         ps
=================================================  ===============
wire, 820 um x 0.46 ps/um                          377
5% OCV on the wire                                 19
clock-to-output and setup                          100
total                                              496 *(estimate)*
available, 941 - 28                                913
margin                                             417
=================================================  ===============

Two stations close with a wide margin. A single station would put the
partition pins of pair 3 about 870 um from station 0. By the same estimate
that is 870 x 0.46 x 1.05 + 76 = 496 ps, or 88% of the 565 ps that the
partition budget leaves outside. The budgeting method keeps 40% of that share
in reserve, so one station is not enough.

A third station would cost one cycle in each direction on every channel. The
read latency would reach 13 at D = 4 with no margin at any depth, the write
latency would become 7 + c, and the stall round trip would grow by two
cycles, which takes two of the three spare slots above the stall threshold.
It would also add 4,264 flops, about 30% of the top's estimate.

The long hops need repeaters about every 180 um, roughly two per DFI wire on
average, about 8,500 buffers over the eight channels *(estimate)*. They are not
part of the top's cell count, which sign-off takes from the synthesized top
with buffers left out.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The budgets follow the method of *Physically Aware Synthesis and Hierarchical
Design*, section 3. A path across a boundary runs register to register, here
with no logic between, so the whole period less uncertainty is interconnect
budget. The method gives 60% of it to the real wire and keeps 40% in reserve.
On the west edge the wire is outside the partition, since a top station
anywhere in the 141 um spine lies up to 140 um from the pins it serves, while
the pin register inside sits at the pin. The top therefore gets the 60% share
as the partition's input and output delay, and the partition keeps 40%.

======  ====================================  ===========================  ========================
Edge    Pins                                  Outside (input and output    Inside, less 28 ps
                                              delay)                       uncertainty
======  ====================================  ===========================  ========================
west    DFI, configuration, reset, scan       0.60 x 941 = 565 ps          941 - 565 - 28 = 348 ps
east    PHY lanes                             424 ps + 110 ps of strip     941 - 534 - 28 = 379 ps
======  ====================================  ===========================  ========================

The inside share on the west edge, 376 ps before uncertainty, is the same 40%
that the top keeps inside its own DFI ports. The estimates leave both sides
with room. Outside, a station's clock-to-output (76 ps) and a ``BUFx4``
driving 90 um of M5 (65 ps), with OCV, take about 150 ps of 565 ps. Inside, a
port buffer and setup take about 60 ps of 348 ps.

On the east edge the partition sees the top's PHY budget of 424 ps plus the
top's strip between the die edge and the partition. Each lane port has a
``BUFx4`` there (34 ps at SS into the 4 fF port load), and its hold padding
stands there too, since a lane register inside the partition sees the clock
at the registers' mean like a top register. A port's input delay counts from
the mean taken early at FF, and its capture register from the mean taken
late, so about 10% of the 415 ps mean arrival at FF, with the 10 ps hold
uncertainty, has to be made up by delay on the lane: about 40 ps at FF after
the buffer's own 17 ps, which delay cells give as about 70 ps at SS. The
strip's share is therefore 34 + 70 = 104 ps, rounded to 110 ps, and the east
pins are constrained at 424 + 110 = 534 ps. The partition keeps 379 ps, still
more than the 348 ps of the west edge, and every east pin has its register at
the pin. In shift mode every port has 3 ns, as at the top. After the
first synthesis the arrival at each port is compared with its budget, and a
difference of more than 15% sends us back to the budget.

Retry loop
~~~~~~~~~~

The retry loop runs from the first EDC word at the partition pin to the first
replayed burst at the PHY pins. Per the pipeline table, the word is captured at
edge 1 and the replayed burst at edge 7, so the loop is 7 cycles at every slip
and shift, against 8. Replays skip the cycle delay of the write shift, so
``WR_SHIFT`` does not enter the count.

The loop is 7 only because the RAM's address latch is the decision register
and its read data is not registered again. A register there would put the loop
at 8, the limit, and leave the late ECO no room.

======================================================  ===========================
Edge 5, the loop's longest stage                        ps
======================================================  ===========================
available, 941 - 28                                     913
RAM access (typical-only model)                         218 *(estimate)*
setup                                                   24
replay select and DBI encode, 8 LVT levels              320 *(estimate)*
left for the wire from the RAMs and margin              351
======================================================  ===========================

The macro's model is characterized only at the typical corner, so this stage
is judged again when a slow-corner figure for the access exists.

Decision-stage reserve
~~~~~~~~~~~~~~~~~~~~~~

The decision stage runs from the registered EDC result to the RAM's read
address and read enable, which the RAM's address latch samples at edge 4 of
the retry loop. The late ECO's start rule sits on this path, so the frozen
design keeps setup slack there for it.

As built, the ECO keeps the oldest unchecked slot and the span b in two
registers (6 and 2 bits). A result counts if its slot is the oldest unchecked
one, or if it is another slot and b is not 0. The path therefore runs through
a 6-bit compare of the result's slot with the oldest slot, the counted term,
the retire term and two muxes. The first mux picks the start slot (the oldest
plus 1 on a retirement, the oldest less b otherwise), and the second picks the
read address (the start slot on a decision, the replay pointer otherwise).
Both start-slot candidates are formed from registers in parallel and stay off
the path.

The frozen path already had the counted and retire terms and the address mux,
with a one-bit tag compare ahead of counted and an increment by retire where
the start-slot mux now is. What the ECO adds in series is the compare and the
span test: an XOR per bit, a NOR3 and a NAND2 across the six bits, and an OR
with the span test into counted. In LVT at the slow corner these four levels
take about 41 + 52 + 36 + 36 = 165 ps *(estimate)*, with the NAND2 and the OR
at an AND's delay and no credit for the tag compare that they replace.

That is more than the 150 ps first kept, which was sized for a subtract of 2
and a clamp on the failing slot (three levels, 129 ps), a rule that the models
showed to be insufficient (``doc/retry_model.rst``). After placement the
frozen partition has a slack of +300.7 ps in this stage at the RAM's address
and of +324.0 ps at its read enable (``runs/channel_place_02.rst``, on the
macro's typical-only model), which leaves about 135 ps for wire. The estimate is
confirmed at the ECO's sign-off, which times this stage on the ECO database
with extracted parasitics.

Read latency
~~~~~~~~~~~~

The latest channel's burst is popped as it arrives. From the PHY pins it takes
6 cycles to the partition's DFI pins (read path edges 1 to 6) and 2 more
through the stations. The earliest channel waits up to D cycles longer.

=====================================  ===============================
Path                                   Cycles
=====================================  ===============================
PHY pins to partition DFI pins         6
waiting in the FIFO, earliest channel  D
stations down                          2
total                                  6 + D + 2 = 10 at D = 2
limit                                  13 at D = 4, one more or less
                                       per entry, so 11 at D = 2
=====================================  ===============================

The limit is 9 + D, so every depth from 2 to 6 keeps one cycle of margin. The
locked limit holds ``read_latency_cycles - align_fifo_depth`` to 9.

FIFO depth
~~~~~~~~~~

``RD_LAT`` is set so that the latest channel's burst reaches the FIFO in the
cycle of its own pop and goes straight to the output register. A channel
whose bursts arrive k cycles earlier holds each one k cycles. With back-to-back
reads one burst arrives and one leaves in every cycle, so k bursts wait at
once, and D entries absorb a skew of D. The example is D = 4 with the earliest
channel 4 cycles ahead, bursts 0, 1, 2 and onward arriving from cycle 0.

=====  ==============  ==========  ===========================
Cycle  Arrives         Popped      Held after the cycle
=====  ==============  ==========  ===========================
0      burst 0                     1
1      burst 1                     2
2      burst 2                     3
3      burst 3                     4
4      burst 4         burst 0     4
5      burst 5         burst 1     4
=====  ==============  ==========  ===========================

At a skew of 5 the first pop comes in cycle 5, so five bursts are held after
cycle 4 and the fifth overflows. Without the bypass, the latest channel's
burst would also take an entry, and D entries would absorb only D - 1 cycles.
The testbench runs skews of D and D + 1.

The depth is the design's sizing parameter. The first synthesis at D = 4
(``runs/channel_synth_01.rst``) gave 32,548 cells against the estimate of
22,000, so D is set to 2, the depth within the accepted range that comes
nearest the estimate. Each entry is a 256-bit register with its CRC flag and
the bypass and head multiplexers, so two entries fewer remove about 520 flops
and their multiplexers. With D = 2 the FIFO absorbs two cycles of
channel-to-channel skew, and the read latency is 10 cycles against a limit of
11.

Stall threshold
~~~~~~~~~~~~~~~

The threshold must leave room for every burst that can still arrive after the
partition decides to stall, and for the two kept slots. Counting one burst per
cycle, those bursts are:

=================================================  =======
Stage                                              Bursts
=================================================  =======
partition stall output register                    1
two stations down                                  2
honour window at the controller                    4
two stations up                                    2
DFI input register                                 1
cycle-delay stages, up to                          3
total                                              13
=================================================  =======

At 46 unchecked slots, 46 + 13 = 59 slots can hold unchecked bursts, and with
the two kept slots 61 of 64 are in use. The highest safe threshold would be
64 - 2 - 13 = 49, so 46 leaves three slots spare.

Full rate must not trip the threshold. A slot counts as unchecked from its RAM
write, 2 cycles before its UI 0 is at ``phy_wrdata``, until the decision edge,
4 cycles after its EDC arrives. That is ``EDC_LAT + 6`` cycles, so at one
burst per cycle and the largest ``EDC_LAT`` of 31, 37 slots are unchecked in
steady state, 9 below the threshold.

IR drop split
~~~~~~~~~~~~~

Static IR drop is limited to 3% per rail for a cell in a partition. The
partition's sign-off measures only the drop from its M6 pins to its cells, and
the top's only the drop from the bumps to the partition pins and its own
cells. A cell in a partition sees both, so the drops add, and the 3% is shared
out as 1% to the partition and 2% to the top. At the typical 0.70 V of the
power analysis that is 7 mV + 14 mV = 21 mV. The top takes the larger share
because its grid carries the current of all eight partitions and the spine
from the bumps down through M9, M8 and the via stacks, while a partition's
grid only spreads its own current from the M6 pins above its rows.

SLVT budget
~~~~~~~~~~~

At most 28% of the cells at each level may be SLVT. An SLVT gate is about 18%
faster than its LVT version at the slow corner. In the partition, the stages
that would take SLVT first are the retry loop's replay select and DBI encode
(about 1,300 cells), the write CRC-8 (about 1,100), the decision logic (about
200) and the read CRC check with DBI decode (about 1,450). Even if all of
these went SLVT, 4,050 cells are 18% of 22,000 *(estimate)*, which leaves 10
points for repair on the wire-bound transposition. At the top, the long hops
close in LVT with the margin shown above, so SLVT is needed only for local
repair.

Worked examples
---------------

Data bus inversion
~~~~~~~~~~~~~~~~~~

The example takes byte 0 (DQ 0 to 7) of one burst, with DQ d at bit d of the
data byte. UI u of byte 0 is ``dfi_wrdata[64*(u/4) + 16*(u%4) + 7 : 64*(u/4)
+ 16*(u%4)]``, so UIs 0 to 3 are bits 7:0, 23:16, 39:32 and 55:48. With
``CTRL.WR_DBI_EN`` at 1:

====  =========  =====  =========  =====
UI    Data       Zeros  Pins       DBI
====  =========  =====  =========  =====
0     0x00       8      0xFF       0
1     0x01       7      0xFE       0
2     0x0F       4      0x0F       1
3     0x07       5      0xF8       0
4     0xFF       0      0xFF       1
5     0xA5       4      0xA5       1
6     0x80       7      0x7F       0
7     0x3C       4      0x3C       1
8     0x12       6      0xED       0
9     0x34       5      0xCB       0
10    0x56       4      0x56       1
11    0x78       4      0x78       1
12    0x9A       4      0x9A       1
13    0xBC       3      0xBC       1
14    0xDE       2      0xDE       1
15    0xF0       4      0xF0       1
====  =========  =====  =========  =====

UIs 2, 5, 7, 10, 11, 12 and 15 hold exactly four zeros and are not inverted.
The resulting lane words, at ``WR_SHIFT`` 0, are 0x0375 for lane 0 (DQ 0) and
0xFCB4 for lane 16 (DBI 0). On a read with ``CTRL.RD_DBI_EN`` at 1, the bytes
whose DBI pin is 0 are inverted back, which gives the Data column again.

CRC-8
~~~~~

Each message is written as nine bytes, the nine bits of each UI (DQ 0 to 7,
then DBI) concatenated from UI 0 and packed most significant bit first. The
last column shows the code as it leaves on the EDC pin in its eight UIs, UI 0
first, which is the code's most significant bit first.

=====================================  ======================  ======  ==========
Case                                   Message                 Code    EDC pin
=====================================  ======================  ======  ==========
catalogue check, "123456789"           0x313233343536373839    0xF4    11110100
all pins 0                             0x000000000000000000    0x00    00000000
all pins 1                             0xFFFFFFFFFFFFFFFFFF    0xD8    11011000
UI 0 DQ 0 alone at 1                   0x800000000000000000    0x34    00110100
UI 7 DBI alone at 1                    0x000000000000000001    0x07    00000111
example above, UIs 0 to 7, DBI on      0xFF3FBC23EFFD2FF879    0xB6    10110110
example above, UIs 8 to 15, DBI on     0xB7699AA3D599EDEE1F    0xAC    10101100
example above, UIs 0 to 7, DBI off     0x00C07C3C1FFD2C0679    0xD5    11010101
example above, UIs 8 to 15, DBI off    0x48965AA3D599EDEE1F    0xB7    10110111
data all 0, DBI on (pins 0xFF, DBI 0)  0xFF7FBFDFEFF7FBFDFE    0x1D    00011101
=====================================  ======================  ======  ==========

With DBI off, the DBI pin is 1 in every UI. The two single-bit cases pin down
the bit order. The first message bit is shifted in first, and a 1 in the last
bit alone gives the polynomial itself.

The codes were computed with a short bit-serial model of the rule in
``interface.rst``. They were checked by running the same CRC over the nine
packed message bytes, which gives 0xF4 for the catalogue string, and by
dividing each message times x^8 by the polynomial 0x107. The testbench checks
the same values.

Status
------

The first runs have replaced some of the estimates above. The partition's
synthesis and placement (``runs/channel_synth_02.rst`` and
``runs/channel_place_02.rst``) fixed the outline at 79.164 x 158.22 um, a
little smaller than the 82 x 164 um estimated here, because a cell came out
smaller than assumed. At FIFO depth 2 the partition has 30,779 cells at
synthesis, 46.1% utilization once placed, and +42.7 ps of setup slack at the
slow corner with placement parasitics. The decision stage has +300.7 ps, twice
the 150 ps kept for the late change. The port budgets, the retry loop of 7
cycles and the read latency of 10 cycles at D = 2 hold as derived.

The figures still marked *(estimate)* await the runs that measure them: the
spine's track use and repeater count need the first top global route, the
hop delays need the top placed on the partition's own views, and the RAM
access rests on the macro's typical-only model, derated by 10%.
