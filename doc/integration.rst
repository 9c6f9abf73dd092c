Integration notes
=================

Mundilfari-DGB is delivered as one hard block, ``dgb_top``, 260 x 700 um in
ASAP7, with the eight channel partitions already placed inside it. The memory
controller connects on the south edge, the eight PHY macros on the west and
east edges beside their channels, and the management fabric and scan on the
north edge. Every port is synchronous to ``clk`` and is registered just inside
the block. The port behaviour is specified in ``interface.rst``, and the
floorplan and clocking in ``plan.rst``. These notes list what the block needs
from its neighbours and what is handed over.

Memory controller
-----------------

Each channel's DFI ports are driven and sampled on ``core_clk``. A write burst
or a read enable is one cycle with all four enable bits at 1. The block adds
fixed latencies that the controller must account for.

=====================================================  =========================
Path at the top ports                                  Cycles
=====================================================  =========================
``dfi_wrdata`` to the burst's UI 0 at ``phy_wrdata``   6 + ``WR_SHIFT[5:4]``
``dfi_rddata_en`` to ``dfi_rddata_valid``              ``RD_LAT`` + 6
stall raised in a partition to ``dfi_retry_stall``     2
=====================================================  =========================

The controller must keep these rules on every channel.

Stall
  When ``dfi_retry_stall[c]`` is 1 in cycle t, the controller sends no write
  burst and no read enable on channel c from cycle t + 4 until it sees the
  stall at 0 again. Transfers in cycles t to t + 3 are accepted.

Replays
  Every accepted write burst takes the next of 64 slots, counted from 0 after
  each reset of the channel (``rst_n`` or its datapath reset). The controller
  keeps the command of each slot. For every burst marked by
  ``dfi_wrdata_sent``, new or replayed, it issues a write command for the slot
  given on ``dfi_wrdata_slot``, in the order marked, and it issues none when
  it sends a burst. It must not assume that a replay starts at the failing
  burst, because the history allows a start up to two bursts earlier.

Read scheduling
  The controller keeps read data off DQ from the cycle in which it sends a
  write until that write's EDC outcome has reached it, and during a replay. A
  failing write shows as the stall at most ``EDC_LAT + 8`` cycles after its
  UI 0 left ``phy_wrdata``, which is at most ``EDC_LAT + 14 +
  WR_SHIFT[5:4]`` cycles after the write was sent. The stall also stops read
  enables.

Read latency
  ``RD_LAT`` is programmed to the same value on every channel, ``L + 2``,
  where L is the number of cycles from ``dfi_rddata_en`` at the top port to
  the first read word at ``phy_rddata`` of the latest channel. Data then
  appears at every channel's DFI outputs in the same cycle, ``RD_LAT + 6``
  after the enable. Channels may arrive up to ``ALIGN_FIFO_DEPTH`` cycles
  (4) ahead of the latest. ``RD_LAT`` is 6 bits wide, so L is at most 61.

After reset
  The read round trip, from a read enable at the port to the last word of its
  data at ``phy_rddata``, must be shorter than 64 cycles. Each channel keeps
  its stall at 1 for 64 cycles after ``rst_n`` is released and discards read
  data that arrives meanwhile. A datapath reset waits for outstanding reads
  itself.

Settings
  ``WR_SHIFT``, ``EDC_LAT``, ``RD_LAT`` and the slips are changed only while
  the channel is idle. ``DRAIN`` must cover the stations, the honour window
  and the write pipeline.

PHY
---

Each partition drives 18 lane words of 16 bits on ``phy_wrdata`` and receives
20 on ``phy_rddata``, UI 0 in bit 0 of each word. Lanes 0 to 15 are DQ, 16
and 17 DBI, and 18 and 19 EDC of bytes 0 and 1. ``phy_wrdata_en[b]`` marks
the bit positions that carry a UI of a burst. DBI is active low, as on the
DRAM pin. The PHY ports of channel c lie on the die edge beside
``u_channel<c>``, in lane order with byte 0 to the south.

The block needs the following from each PHY.

* Write data is paired with write commands in order. A replayed burst reaches
  ``phy_wrdata`` in the same cycle as its mark reaches the controller, so its
  command comes later, and the PHY must hold write data until its command
  arrives.
* ``phy_rddata_valid`` is 1 in the cycle of a read burst's first word. Bursts
  may follow in consecutive cycles.
* Each read lane has a fixed slip of 0 to 15 UI, found by training and
  programmed in ``SLIP0`` to ``SLIP2``.
* Write EDC returns on lanes 18 and 19, with the same slips, ``EDC_LAT``
  cycles (1 to 31) after the burst's UI 0 was at ``phy_wrdata``. The code is
  CRC-8 (0x07), most significant bit first.
* The sideband link answers every request with exactly one word. The router
  waits for it without a time limit, so a PHY that never answers blocks the
  configuration link.
* ``phy_train_status`` is quasi-static. It is registered once in the channel's
  station before the router reads it, and ``phy_train_ctrl`` follows a router
  register write two cycles after its data word.

Management fabric
-----------------

The ``cfg_`` link is a 32-bit valid/ready pair in each direction. A request is
a header word and, for a write, one data word, and every request gets exactly
one response word. The router keeps one request outstanding, so responses
come in request order. Targets 0 to 7 are the channel register blocks, 8 to
15 the PHY sideband links and 16 the router's own registers. Other targets
answer 0xFFFFFFFF. While ``rst_n`` is active ``cfg_req_ready`` and
``cfg_rsp_valid`` are 0, and ready rises in the second cycle after release.

Port timing
-----------

The budgets below are the part of the period left outside the block. Each is
given for the slow corner and applies as input and output delay, with 0 ps as
the minimum.

===================================  ================  =============================
Ports                                Budget (ps)       Drive and load assumed
===================================  ================  =============================
``dfi_*``                            376               ``BUFx4_ASAP7_75t_R``, 4 fF
``phy_*``                            424               ``BUFx4_ASAP7_75t_R``, 4 fF
``cfg_*``, reset and test            471               ``BUFx4_ASAP7_75t_R``, 4 fF
every port, shift mode               3,000             ``BUFx4_ASAP7_75t_R``, 4 fF
===================================  ================  =============================

Clocking
--------

The block has one clock, ``core_clk`` at 941 ps on port ``clk``, in the middle
of the south edge. In scan shift it runs at 10 ns. Inside, the top's tree
delivers the clock to each partition's clock pin earlier than to its own
registers by the partition's insertion delay, so the partition registers and
the top registers see each edge together. To the chip the block therefore
looks like one clock sink with the top's own insertion delay, which the
Liberty view reports. The chip's tree balances ``clk`` against the
controller's and PHYs' registers with that figure.

Power
-----

The block has VDD and VSS only. It has M8 and M9 straps over the whole die
and expects a bump array on M9 above it, with no supply pins on its edges.
The static drop from the bumps to any cell is held within 3% per rail, shared
as 1% inside each partition and 2% in the top, because a partition cell sees
both drops. The drop ahead of the bumps belongs to the chip. The IR analysis
assumes 1.5 mW per retry RAM, 48 mW for the 32 RAMs. The block's total power
is not yet measured.

Scan
----

The block has 72 scan chains. ``scan_en`` and ``test_mode`` are 1 in shift
mode and 0 in functional mode.

=================================  =====================================
Chains                             Registers
=================================  =====================================
``8c`` to ``8c+7`` (c = 0 to 7)    partition ``u_channel<c>``, about
                                   790 flops each (channel_synth_02), and one
                                   register of the top at each end
64 to 71                           the top's stations and router
=================================  =====================================

Clock gates are opened by ``scan_en``. While ``test_mode`` is 1 the retry RAM
write enables are held off. The RAMs are not on the chains, and the block has
no memory test of its own.

Hand-off views
--------------

``make`` builds each view for the partition and for the top from a clean
checkout. None has been built yet.

==============  ==============================================================  =======
View            Content                                                         Status
==============  ==============================================================  =======
GDS             layout of ``dgb_channel`` and of ``dgb_top`` with the           planned
                partitions merged
LEF             abstract with signal pins, obstructions and supply pins          planned
                (M6 on the partition, M9 on the top)
Liberty         timing model per corner, slow for setup and fast for hold       planned
netlist         gate-level Verilog of each level                                planned
SPEF            extracted parasitics per corner                                 planned
SDC             constraints for the modes ``func`` and ``shift``                planned
==============  ==============================================================  =======

Every functional port is registered just inside the block, so the Liberty
arcs are short paths between a port and its register.
The late ECO, which starts a replay two bursts before a failing one, keeps
the outline, pins and macro placement. Its views replace the base views
without any change at the ports, and the controller's replay rule above
already covers the earlier start.
