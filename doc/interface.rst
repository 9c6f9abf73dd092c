Mundilfari-DGB interface specification
======================================

Mundilfari-DGB sits between the GDDR6 memory controller and eight x16 PHY hard
macros. It runs on one clock, ``core_clk`` at 1.0625 GHz (941 ps), and every
port at both levels is synchronous to its rising edge. This document gives what
is seen at the ports and in the registers, to the cycle, so that the design can
be verified from it. The floorplan, clocking and budgets are in ``plan.rst``.

Cycles are counted at the ports of the level being described. "Cycle t" is the
interval after rising edge t. A register that captures at edge t shows its new
value in cycle t.

Data format
-----------

A DFI burst is 256 bits, four phases of 64 bits, and carries 16 unit
intervals (UI) of the 16 DQ pins of one channel. UI ``u`` (0 to 15) of DQ ``d``
(0 to 15) is DFI bit ``64*(u/4) + 16*(u%4) + d``, with ``/`` the integer
quotient. Phase ``p`` is ``dfi_wrdata[64p+63:64p]``.

A PHY lane word is 16 bits and carries 16 UIs of one pin, UI 0 in bit 0.

=========  ===============================  ===============================
Lane       Write (``phy_wrdata``)           Read (``phy_rddata``)
=========  ===============================  ===============================
0 to 15    DQ 0 to 15                       DQ 0 to 15
16         DBI of byte 0 (DQ 0 to 7)        DBI of byte 0
17         DBI of byte 1 (DQ 8 to 15)       DBI of byte 1
18         (not present)                    EDC of byte 0
19         (not present)                    EDC of byte 1
=========  ===============================  ===============================

Lane ``l`` is ``phy_wrdata[16l+15:16l]`` or ``phy_rddata[16l+15:16l]``. Lane
numbers name bits, not places on the die.

Data bus inversion
~~~~~~~~~~~~~~~~~~

Inversion works per byte and UI. For write data, a byte whose eight DQ bits
hold more than four zeros is sent inverted, and its DBI pin is 0 for that UI.
Otherwise the byte is sent as it is and DBI is 1. DBI is active low, as on the
DRAM pin. Exactly four zeros is not inverted. With ``CTRL.WR_DBI_EN`` at 0 the
data is sent as it is and both DBI lanes are all ones.

On reads, a byte whose DBI pin is 0 is inverted back. With ``CTRL.RD_DBI_EN``
at 0 the data is not decoded, but the read CRC still covers the DBI pins as
they arrive.

CRC-8
~~~~~

Every byte lane carries two CRC-8 codes per burst: one over UIs 0 to 7 and one
over UIs 8 to 15. Each code covers 72 bits, the eight DQ pins and the DBI pin of
the byte for eight UIs, as they appear on the pins (after inversion on writes,
before decoding on reads).

* Polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00, no reflection, no
  final XOR. This is the catalogued CRC-8 whose check value over the ASCII
  string "123456789" is 0xF4.
* Message bit order: for UI ``u`` of the half in order 0 to 7, DQ 0 to 7 of the
  byte (DQ 8 to 15 for byte 1), then DBI. The first bit is shifted in first, as
  the most significant bit of a byte would be.
* The code goes out on the byte's EDC pin in eight UIs, most significant bit
  first. Like every lane word, the EDC lane word has UI ``i`` in bit ``i``, so
  bit ``i`` (0 to 7) holds bit ``7-i`` of the code of UIs 0 to 7, and bit
  ``8+i`` holds bit ``7-i`` of the code of UIs 8 to 15.

Written as a byte string, the message for one code is the nine bits of each UI
concatenated, UI 0 first, and packed into nine bytes most significant bit first.
``doc/plan.rst`` gives worked examples that the testbench checks.

Timing on the lanes
~~~~~~~~~~~~~~~~~~~

A write burst leaves the partition with its UI 0 in the PHY word of cycle
``t`` at bit ``s``, where ``s = WR_SHIFT[3:0]``. UIs ``0`` to ``15-s`` are in
bits ``s`` to 15 of that word and UIs ``16-s`` to 15 in bits 0 to ``s-1`` of
the next. ``phy_wrdata_en[b]`` is 1 exactly when bit ``b`` of the current words
carries a UI of a burst, on every write lane at once.

A read burst arrives with ``phy_rddata_valid`` at 1 in the cycle of its first
word. Lane ``l`` has its own slip ``SLIP[l]`` (0 to 15): UI ``u`` of the lane is
at bit ``SLIP[l] + u`` of the first word if that is below 16, else at bit
``SLIP[l] + u - 16`` of the word in the next cycle. Bursts may follow in
consecutive cycles, and then a word is the second word of one burst and the
first of the next.

Write EDC returns on lanes 18 and 19 with the same slips. For a write burst
whose UI 0 is at ``phy_wrdata`` in cycle ``t``, the EDC word holding code bit 7
of UIs 0 to 7 (EDC UI 0) is at ``phy_rddata`` in cycle ``t + EDC_LAT`` at bit
``SLIP[18]`` (byte 0) or ``SLIP[19]`` (byte 1). EDC UI 0 carries code bit 7. Read CRC uses the same lanes
and lies in the burst exactly as the DQ lanes do.

Ports of the top, ``dgb_top``
-----------------------------

Buses are packed by channel, channel ``c`` in slice ``c``; for example
``dfi_wrdata[256c+255:256c]`` and ``dfi_retry_stall[c]``.

=========================  ====  ==========  =====================================
Port                       Dir   Width       Meaning
=========================  ====  ==========  =====================================
``clk``                    in    1           ``core_clk``
``rst_n``                  in    1           reset, active low, synchronous
``dfi_wrdata``             in    8 x 256     write burst
``dfi_wrdata_en``          in    8 x 4       per phase; 1111 sends a burst
``dfi_retry_stall``        out   8 x 1       stop sending writes and read enables
``dfi_wrdata_sent``        out   8 x 1       a burst's UI 0 is at the PHY pins
``dfi_wrdata_slot``        out   8 x 6       its slot number
``dfi_rddata_en``          in    8 x 4       per phase; 1111 requests a burst
``dfi_rddata``             out   8 x 256     read burst
``dfi_rddata_valid``       out   8 x 4       all four bits equal
``dfi_rddata_crc_error``   out   8 x 1       the burst failed its read CRC
``phy_wrdata``             out   8 x 288     18 lane words
``phy_wrdata_en``          out   8 x 16      per bit position of the lane words
``phy_rddata``             in    8 x 320     20 lane words
``phy_rddata_valid``       in    8 x 1       first word of a read burst
``phy_sb_tx_data``         out   8 x 32      sideband request word
``phy_sb_tx_valid``        out   8 x 1
``phy_sb_tx_ready``        in    8 x 1
``phy_sb_rx_data``         in    8 x 32      sideband response word
``phy_sb_rx_valid``        in    8 x 1
``phy_sb_rx_ready``        out   8 x 1
``phy_train_ctrl``         out   8 x 8       training control, from router registers
``phy_train_status``       in    8 x 8       training status, to router registers
``cfg_req_data``           in    32          configuration request word
``cfg_req_valid``          in    1
``cfg_req_ready``          out   1
``cfg_rsp_data``           out   32          configuration response word
``cfg_rsp_valid``          out   1
``cfg_rsp_ready``          in    1
``scan_en``                in    1           scan shift enable
``test_mode``              in    1           scan test mode
``scan_in``                in    72          chain inputs
``scan_out``               out   72          chain outputs
=========================  ====  ==========  =====================================

Chains ``8c`` to ``8c+7`` of ``scan_in`` and ``scan_out`` run through
partition ``u_channel<c>``, and chains 64 to 71 through the top's own
registers. In functional mode ``scan_en`` and ``test_mode`` are 0.

Ports of the partition, ``dgb_channel``
---------------------------------------

The partition has the DFI and PHY lane ports of one channel, with the names and
meanings of the top's (one slice each), and a configuration link of its own:

============================  ====  ======  ============================================================
Port                          Dir   Width   Meaning
============================  ====  ======  ============================================================
``clk``                       in    1       ``core_clk``
``rst_n``                     in    1       reset, active low, synchronous; comes from the spine
``dfi_wrdata``                in    256     write burst
``dfi_wrdata_en``             in    4       per phase; 1111 sends a burst
``dfi_retry_stall``           out   1       stop sending writes and read enables
``dfi_wrdata_sent``           out   1       a burst leaves; its UI 0 is at ``phy_wrdata`` two cycles later
``dfi_wrdata_slot``           out   6       its slot number
``dfi_rddata_en``             in    4       per phase; 1111 requests a burst
``dfi_rddata``                out   256     read burst
``dfi_rddata_valid``          out   4       all four bits equal
``dfi_rddata_crc_error``      out   1       the burst failed its read CRC
``phy_wrdata``                out   288     18 lane words
``phy_wrdata_en``             out   16      per bit position of the lane words
``phy_rddata``                in    320     20 lane words
``phy_rddata_valid``          in    1       first word of a read burst
``cfg_req_data``              in    32      configuration request word from the router
``cfg_req_valid``             in    1
``cfg_req_ready``             out   1
``cfg_rsp_data``              out   32      response word to the router
``cfg_rsp_valid``             out   1
``cfg_rsp_ready``             in    1
``scan_en``                   in    1       scan shift enable
``test_mode``                 in    1       scan test mode
``scan_in``                   in    8       chain inputs, eight chains
``scan_out``                  out   8       chain outputs
============================  ====  ======  ============================================================

It has no sideband or training ports, no channel number and no parameter that
the top sets. Every input is captured by a register at the pin and every output
comes from one.

Because both ends of the partition's configuration link are registered at its
pins, the partition learns of a transfer one cycle after it. It therefore
shows ``cfg_req_ready`` at most every second cycle, and shows
``cfg_rsp_valid`` for one cycle and again every second cycle until the word
is taken. A word still moves only in a cycle in which valid and ready are
both 1, so a receiver that counts such cycles sees every word once. A receiver
must hold ``cfg_rsp_ready`` at 1 for two cycles in a row, or until the word
moves, to be sure of taking it. Of a header the partition reads only bit 31
and the address in bits 7:0, and it ignores the target field.

Let edge ``p`` be the first at which the partition samples ``rst_n`` 0 at its
pin, and edge ``q`` the first after it at which it samples 1. A request word
that moves at edge ``p`` or ``p + 1`` is lost without a response, and
``cfg_req_ready`` and ``cfg_rsp_valid`` are 0 in cycles ``p + 1`` to ``q``.

Timing between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The spine has two stations per direction and channel, so every DFI signal and
``rst_n`` reaches a partition two cycles after the top port, and every DFI
output leaves the top two cycles after the partition pin. PHY lanes have no
stations. The cycle counts below are at the top ports.

==========================================================  ==============
Path                                                        Cycles
==========================================================  ==============
``dfi_wrdata`` to the burst's UI 0 at ``phy_wrdata``        6 + ``WR_SHIFT[5:4]``
EDC UI 0 at ``phy_rddata`` to the first replayed burst      7
``dfi_wrdata_sent`` to that burst's UI 0 at ``phy_wrdata``  0 (same cycle)
``dfi_rddata_en`` to ``dfi_rddata_valid``                   ``RD_LAT`` + 6
``phy_rddata`` first word to DFI output, latest channel     8
``phy_rddata`` first word to DFI output, earliest channel   8 + ``ALIGN_FIFO_DEPTH``
stall raised in the partition to the top port               2
==========================================================  ==============

Write path
----------

A burst is sent in a cycle in which ``dfi_wrdata_en`` is 1111. A value of 0000
sends nothing. Any other value is a protocol error: the cycle sends nothing and
``STATUS.WR_EN_ERROR`` is set.

Every accepted burst takes the next slot of a 64-slot history, numbered from 0
after each reset (``rst_n`` or the datapath reset) and wrapping after 63. The
slot number is taken when the burst is written to the history. Its
unencoded data is kept in the slot. The burst is then inverted (DBI),
coded (CRC-8) and sent, ``6 + WR_SHIFT[5:4]`` cycles after the port.
Replayed bursts skip the ``WR_SHIFT[5:4]`` whole-cycle delay and keep the UI
offset ``WR_SHIFT[3:0]``.

Bursts leave in the order in which they were accepted, except that a replay
sends its bursts again, in slot order, ahead of any burst that has not yet been
sent.

Every burst that leaves, new or replayed, is marked at the top port by
``dfi_wrdata_sent`` and ``dfi_wrdata_slot`` in the cycle in which its UI 0 is
at ``phy_wrdata``. The controller issues exactly one write command for each
mark, in the order marked, and none when it sends a burst. The PHY pairs write
data with commands in order. A controller that commands bursts as it sends
them would pair a replayed burst with the command of a later one, and one that
infers the timing of new bursts would miss the cycle in which a replay waits.

Stall
~~~~~

``dfi_retry_stall[c]`` tells the controller to stop. The controller must honour
it within four cycles: if the stall is 1 at the port in cycle ``t``, the
controller sends no write burst and no read enable on that channel in cycles
``t+4`` onwards, until it sees the stall at 0 again. Writes and read enables
sent in cycles ``t`` to ``t+3`` are accepted and not lost. A controller that
sends later than that breaks the rule: its transfers are still accepted, but
the history may then lose an unchecked or kept slot.

The partition raises the stall for any of these reasons:

* a replay is in progress (from the decision until the replay has sent the
  newest slot);
* 46 or more slots hold bursts whose EDC has not passed (the registered count,
  so the stall follows it one cycle later), which leaves room for
  the bursts that can still arrive within the honour window and the stations
  (at most 13), and keeps the two slots before the oldest unchecked burst;
* the datapath reset sequence is running;
* ``rst_n`` is active or was released less than 64 cycles ago.

Because reads share DQ with writes, the stall also stops read enables. The
controller must keep read data off DQ from the cycle in which it sends a write
until the EDC outcome of every burst marked so far has reached it, and during
a replay. The outcome reaches the controller as the stall: a burst whose EDC
mismatched shows the stall at the port ``EDC_LAT + 8`` cycles at most after
its mark, the cycle in which its UI 0 left at ``phy_wrdata``. The hold-off
therefore counts from every mark of ``dfi_wrdata_sent``, whether of a new
burst or of one sent again. The stall of a replay is 0 at the top port from
the cycle of the replay's last mark, unless another reason holds it, while the
EDC of the bursts that it sent is still due ``EDC_LAT`` cycles later, so reads
timed from the fall of the stall would meet that EDC on the lanes.

Write EDC check and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``CTRL.EDC_CHECK_EN`` is 1, each burst's four expected codes and its slot
are queued when its UI 0 leaves at ``phy_wrdata``. In cycle ``t + EDC_LAT``
(``t`` as in the timing above) and the next, the EDC words are captured,
aligned by the slips of lanes 18 and 19 and compared. ``EDC_LAT`` may be 1 to
31. A burst passes when all four codes match. With ``EDC_CHECK_EN`` at 0 when
its UI 0 leaves, a burst is neither compared nor checked for a collision, and
it counts as passed in the cycle in which its check would have been decided.

Because the DRAM can attribute EDC one burst late, a mismatch is not taken to
say which of the last bursts was corrupted. A mismatch against the oldest
unchecked slot ``n`` therefore starts a go-back-N replay two slots before it,
at slot ``s = n - b`` (modulo 64). ``b`` is 2, or less where fewer than two
bursts lie between ``n`` and the last reset or the last retired burst. The
release frozen at ``2e07a34`` starts at ``n`` (``b = 0``). The replay runs as
follows:

#. The stall is raised.
#. Slots ``s``, ``s+1`` and so on, up to the newest slot, are read from the
   history and sent again, one per cycle. The newest slot is the last one
   written before the decision edge. A burst written in the decision cycle
   itself leaves as a new burst, whose result is discarded (step 4), and the
   replay sends it again after the newest slot, so its mark comes twice. The
   first replayed burst, slot ``s``, goes out 7 cycles after the first EDC
   word (EDC UI 0) was at the partition pins, at every slip and shift.
#. Bursts that arrive during the replay are written to their slots and
   replayed in turn. A slot is never read in the cycle in which it is written;
   the replay then waits one cycle.
#. EDC results still due for bursts sent before the replay began are
   discarded, since those bursts go again. A burst takes a one-bit generation
   tag in the edge in which it enters the replay select register, and the tag
   travels with it to the EDC check. A decision that starts a replay toggles
   the tag, so a burst selected in that edge keeps the old one and its result
   is discarded. A retirement that starts no replay leaves the tag alone.
   Discarded results leave the retry count alone.
#. The replay ends in the edge in which its read pointer equals the slot
   counter and no burst is being written. The stall falls if no other reason
   holds it.

Every burst sent again, the ones before ``n`` included, is marked by
``dfi_wrdata_sent`` and ``dfi_wrdata_slot`` like any other, and the controller
issues one write command for each mark with the address of that slot. The
DRAM thus sees the bursts of slots ``s`` to ``n - 1`` written a second time
with the same data. For example, with slots 20 to 27 sent back to back and a
mismatch on slot 24, the controller sees the stall rise and then the marks 22,
23, 24, 25, 26 and 27, followed by any bursts that it sent within its honour
window, and issues six write commands for them in that order. If its next
burst, 28, is written in the decision cycle, the mark of 28 comes in the cycle
in which the stall rises and again after 27. The controller then sees the
marks 28, 22 to 27 and 28, and issues seven write commands.

The results of the re-sent slots ``s`` to ``n - 1`` are checked as well. A
pass of such a slot is discarded, since the slot passed before. A mismatch
counts against ``n``, the oldest unchecked slot: it is counted in
``EDC_FAIL_COUNT``, raises the retry count of ``n``, and restarts the replay at
``s``, or retires ``n`` at the limit. Replayed bursts from ``n`` on are checked
like new ones, and a mismatch during a replay abandons it and starts a new one
at ``s``. Results still due from the abandoned replay are discarded.

The start slot in each case, with the bursts numbered from 0 after the reset:

=======================================  ==============  ============  ==============================
Case                                     Failing slot    Start slot    Sent again, in order
=======================================  ==============  ============  ==============================
first burst after reset                  0               0             0 to the newest
second burst after reset                 1               0             0, 1, 2 to the newest
in mid-traffic (burst 30)                30              28            28, 29, 30 to the newest
across the wrap (burst 64)               0               62            62, 63, 0, 1 to the newest
across the wrap (burst 129)              1               63            63, 0, 1 to the newest
burst ``r`` retired at the limit         ``r``           ``r + 1``     ``r + 1`` to the newest, none
                                                                       if ``r`` was the newest
after ``r`` was retired                  ``r + 1``       ``r + 1``     ``r + 1`` to the newest
after ``r`` was retired                  ``r + 2``       ``r + 1``     ``r + 1`` to the newest
after ``r`` was retired                  ``r + 3``       ``r + 1``     ``r + 1`` to the newest
mismatch of re-sent slot ``n - 2``       ``n``           ``n - 2``     ``n - 2`` to the newest again
=======================================  ==============  ============  ==============================

Retry limit
~~~~~~~~~~~

Each mismatch of the oldest unchecked slot, or of a slot before it that the
replay sent again, counts against the oldest unchecked slot, and the count
restarts when that slot passes. When slot ``n`` fails for the
``RETRY_LIMIT + 1``-th time it is retired: its number goes to
``RETIRED_SLOT``, ``STATUS.RETIRED`` is set, it counts as passed, and the
replay starts at ``n+1`` instead (no replay if ``n`` is the newest slot). With
``RETRY_LIMIT`` at 0 the first mismatch retires the burst.

A retired burst is never sent again, and no later replay goes back past it.
Results still due from the bursts re-sent before it are discarded, and slots
``n - 2`` and ``n - 1`` keep their last write, checked or not. Because the
DRAM can report a corruption one burst late, the mismatch that retires ``n``
does not show which of these three bursts was bad, even when it is the result
of ``n`` itself. For example, if every
write of slot ``n - 1`` is corrupted and reported on the EDC of ``n``, each
replay sends ``n - 1`` again and ``n`` fails again, until ``n`` is retired and
the replay goes on at ``n + 1``, with ``n - 1`` never repaired. After every
retirement, software must therefore treat ``RETIRED_SLOT`` and the two slots
before it as suspect.

History
~~~~~~~

A slot is overwritten only after the EDC of its burst has passed, and the two
slots before the oldest unchecked burst are never overwritten, so a replay
can start two bursts before the failing one. ``HISTORY.VALID`` counts the
bursts accepted since the last reset, saturating at 64. Since slots are
numbered from 0 after a reset, slot ``n`` has exactly ``n`` bursts before it
while ``HISTORY.VALID`` is below 64, which is why slots 0 and 1 start their
replays at slot 0. With the stall at 46 unchecked slots, at most 13 more
arrivals and the two kept slots, at most 61 slots are in use, so the start slot
is never the slot being written and a replay always has bursts to send.

Collisions on the EDC lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``phy_rddata_valid`` is 1 in either cycle in which a write's EDC words are
due, the lanes carried read CRC and not write EDC. The write's check counts as
a mismatch, and ``STATUS.EDC_COLLISION`` is set.

Read path
---------

A read enable is a cycle with ``dfi_rddata_en`` at 1111. A value of 0000
requests nothing, any other value sets ``STATUS.RD_EN_ERROR`` and requests
nothing.

Each partition counts read enables that have arrived and are not yet matched by
a burst. A burst from the PHY is matched to the oldest of them when it
reaches the alignment FIFO, at edge ``v + 6`` for a first word at
``phy_rddata`` in cycle ``v``, which is the edge at which a pop would deliver
it. A burst that arrives while the count is 0 is discarded and sets
``STATUS.READ_UNMATCHED``.

The burst is aligned by the lane slips, its four CRC codes are checked
(``CTRL.RD_CRC_EN``), it is decoded (``CTRL.RD_DBI_EN``), and it enters the
alignment FIFO of ``ALIGN_FIFO_DEPTH`` entries (D, which is 2 in this design). Each read enable, delayed by
``RD_LAT`` cycles, pops one burst to the DFI output register, so
``dfi_rddata_valid`` is 1111 exactly ``RD_LAT + 6`` cycles after the enable at
the top port. A burst that reaches the FIFO in the cycle of its own pop goes
straight to the output register.

``RD_LAT`` is programmed to the same value on every channel, so that the latest
channel's burst is popped as it arrives: ``RD_LAT = L + 2``, where ``L`` is the
number of cycles from ``dfi_rddata_en`` at the top port to the latest channel's
first word at ``phy_rddata``. A channel whose burst arrives ``k``
cycles earlier holds it ``k`` cycles. With back-to-back reads, a skew of up to
D cycles is absorbed. A burst that finds all D entries full is discarded and
sets ``STATUS.FIFO_OVERFLOW``. A pop that finds neither an entry nor an arriving
burst gives ``dfi_rddata_valid`` 0000 and sets ``STATUS.FIFO_UNDERFLOW``. Its
enable is no longer counted as outstanding, so its burst, if it comes later,
is discarded as unmatched unless another enable is outstanding. ``RD_LAT``
resets to 0, at which every pop underflows, so it must be programmed before
the first read.

``dfi_rddata_crc_error`` is 1 with a valid burst when any of its four read
codes mismatched, and 0 otherwise.

Resets
------

``rst_n``
~~~~~~~~~

``rst_n`` is active low and synchronous. While it is 0, and from the first edge
at which it is sampled 0, every ``dfi_retry_stall`` is 1 and every
``dfi_rddata_valid`` and ``dfi_wrdata_sent`` is 0: station 0 in the DFI band
takes ``rst_n`` from the port. Registers take their reset values. The reset
reaches every partition through the stations in the same cycle.

The configuration router, at the north end of the spine, and the router and
sideband links in each station 1 are about 700 um from ``rst_n`` at the south
edge, so they take ``rst_n`` registered twice: once in the DFI band and once
beside them. Their reset is therefore two edges late. Let edge ``k`` be the
first at which ``rst_n`` is sampled 0 and edge ``r`` the release, the first
after it at which ``rst_n`` is sampled 1. ``cfg_req_ready`` and
``phy_sb_rx_ready`` are 0, and ``cfg_rsp_valid`` and ``phy_sb_tx_valid`` are 0,
in cycles ``k + 1`` to ``r + 1``, so no word moves on these links while the
logic behind them is in reset. A word that moves at edge ``k`` or ``k + 1`` is
lost with the router's state and gets no response.

After release, each channel keeps its stall at 1 for 64 cycles, counted at the
partition, so that read bursts still in flight from before the reset are
discarded. At the top port the stall is 1 up to cycle ``r + 66`` and falls in
cycle ``r + 67``, unless another reason holds it. The controller's read round
trip, from ``dfi_rddata_en`` at the top port to the last word of its burst at
``phy_rddata``, must be shorter than that.
``cfg_req_ready`` and ``phy_sb_rx_ready`` rise in cycle ``r + 2``, with ``r`` the
release edge as above.

Datapath reset
~~~~~~~~~~~~~~

Writing 1 to ``DP_RESET`` resets the write, read and retry logic of one channel,
and nothing else:

#. The stall is raised.
#. The sequence waits ``DRAIN`` cycles, which must cover the stations, the
   honour window and the write pipeline (at least 16).
#. It waits until every read enable accepted has had its pop (its burst
   delivered, or an underflow), or 255 cycles, after which it sets
   ``STATUS.READ_DRAIN_TIMEOUT`` and goes on. A burst that never comes
   underflows at its pop, so only read enables sent against the stall can
   hold the wait until it times out.
#. The datapath is held in reset for two cycles. The slot number and history
   restart at 0.
#. Two cycles after release the stall falls.

When every read enable has already had its pop at step 3, the stall is 1 at
the port for ``DRAIN + 5`` cycles.

Every burst accepted before the stall reached the controller is sent to the
PHY before the reset, and every read enable accepted before it gets its burst
before the reset, unless the read wait times out.

The EDC of these bursts is checked before the reset only if ``DRAIN`` is at
least ``EDC_LAT + 15 + WR_SHIFT[5:4]``, which is 34 at the reset value of
``EDC_LAT`` and a ``WR_SHIFT`` of 48 or more. Software must program ``DRAIN``
to that before it starts the sequence, because the reset value of 16 covers
only the sending. With a smaller value, up to
``EDC_LAT + 15 + WR_SHIFT[5:4] - DRAIN`` of the last bursts sent are never
checked. A mismatch found during the wait still starts a replay, which the
reset cuts short as described below.

A sequence started during a replay does not wait for the replay. Bursts that
the replay has not yet sent when the datapath is reset are lost, so software starts the sequence only
while ``dfi_retry_stall`` shows no replay, for example with the channel idle. The register block, the configuration link and the other
channels keep running. ``DP_RESET`` reads 1 while the sequence runs.

Configuration
-------------

The management fabric reaches the router through the ``cfg_`` link, a 32-bit
valid/ready pair in each direction: a word moves in a cycle in which both
valid and ready are 1. A request is a header word and, for a write, one data
word. Every request gets exactly one response word, and the router keeps one
request outstanding, so responses come in request order.

===========  =================================================
Header bits  Meaning
===========  =================================================
31           1 write, 0 read
30:26        target
25:8         0
7:0          register address (32-bit words)
===========  =================================================

===========  =================================================
Target       Destination
===========  =================================================
0 to 7       register block of channel 0 to 7
8 to 15      PHY sideband link of channel 0 to 7
16           router registers
17 to 31     none: the response is 0xFFFFFFFF
===========  =================================================

A write to a register (targets 0 to 7 and 16) is answered 0x00000000, and a
read with the register's value. A request to targets 17 to 31, read or write,
is answered 0xFFFFFFFF once its last word has moved. Reads of unused addresses
return 0, and writes to them are ignored. For a sideband target, read or
write, the router sends the header and data word on ``phy_sb_tx`` unchanged
and returns the one word that the PHY answers on ``phy_sb_rx``. The router
waits for that word without a time limit, so a PHY that never answers blocks
the configuration link.

Router registers (target 16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============  ====  ===========  ====================================
Address    Name             Bits  Reset        Access
=========  ===============  ====  ===========  ====================================
0x00       ROUTER_ID        32    0x44475201   read only
0x10+c     TRAIN_CTRL[c]    8     0x00         read/write, drives ``phy_train_ctrl``
0x20+c     TRAIN_STATUS[c]  8     --           read only, from ``phy_train_status``
=========  ===============  ====  ===========  ====================================

``phy_train_ctrl`` follows a write two cycles after the write's data word was
accepted. The router keeps its own copy of every ``TRAIN_CTRL`` register, written
in the same cycle as the station's, and a read returns that copy. ``phy_train_status`` is registered once in the channel's station
before the router reads it.

Channel registers (targets 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  =====================================================  ============  ================
Address    Name            Fields                                                 Reset         Access
=========  ==============  =====================================================  ============  ================
0x00       CHANNEL_ID      32 bits                                                0x44474301    RO
0x01       CTRL            0 WR_DBI_EN, 1 RD_DBI_EN, 2 EDC_CHECK_EN, 3 RD_CRC_EN  0xF           RW
0x02       WR_SHIFT        5:0, write latency shift in UI                         0             RW
0x03       EDC_LAT         4:0, 1 to 31                                           16            RW
0x04       RD_LAT          5:0                                                    0             RW
0x05       RETRY_LIMIT     3:0                                                    3             RW
0x06       DRAIN           7:0                                                    16            RW
0x07       DP_RESET        0: write 1 to start, reads 1 while running             0             RW
0x08       SLIP0           4 bits per lane, lanes 0 to 7 (lane 0 in 3:0)          0             RW
0x09       SLIP1           lanes 8 to 15                                          0             RW
0x0A       SLIP2           lanes 16 to 19 in 15:0                                 0             RW
0x10       STATUS          sticky, write 1 to clear, see below                    0             RW1C
0x11       RETIRED_SLOT    5:0, the last retired slot                             0             RO
0x12       REPLAY_COUNT    15:0, replays started, saturating                      0             RO, write clears
0x13       EDC_FAIL_COUNT  15:0, counted write EDC mismatches, saturating         0             RO, write clears
0x14       RD_CRC_COUNT    15:0, read bursts with a CRC error, saturating         0             RO, write clears
0x15       HISTORY         6:0 VALID (0 to 64), 13:8 newest slot                  0             RO
=========  ==============  =====================================================  ============  ================

A write that clears a ``STATUS`` bit or a counter in the cycle of one of its
events loses no event: the bit stays set, and the counter reads 1 afterwards.
``EDC_FAIL_COUNT`` leaves out discarded results. A write of 1 to ``DP_RESET``
while the sequence runs is ignored.

STATUS bits: 0 RETIRED, 1 FIFO_OVERFLOW, 2 FIFO_UNDERFLOW, 3 READ_UNMATCHED,
4 EDC_COLLISION, 5 WR_EN_ERROR, 6 RD_EN_ERROR, 7 READ_DRAIN_TIMEOUT.

A setting changed while traffic flows takes effect from the next burst, with
no guarantee for the bursts in flight. Change ``WR_SHIFT``, ``EDC_LAT``,
``RD_LAT`` and the slips only while the channel is idle, which it is once every
burst sent has passed its EDC check or been retired, every read enable sent
has had its pop, and the stall is 0.

Scan
----

Every register is on a scan chain, except the pipeline registers at the ends of
the partitions' chains. Each partition chain has a register of the top at each
end, placed beside the scan ports (``scan_in_q`` and ``scan_out_q``), so top
chain ``8c+i`` is chain ``i`` of partition ``u_channel<c>`` plus two bits.
These registers have no reset and are not on any other chain. The retry RAMs'
write enables are held off while ``test_mode`` is 1. Clock gates are opened by
``scan_en``.

A test runs ``clk`` at the 100 MHz of scan shift and pulses it only in the
cycles that it uses. Each pattern is shifted in, captured and shifted out:

====================  ===========  =============  ========================
Phase                 ``scan_en``  ``test_mode``  Pulses on ``clk``
====================  ===========  =============  ========================
functional operation  0            0              every cycle, 1.0625 GHz
shift                 1            1              one for each bit
capture               0            1              one
====================  ===========  =============  ========================

``scan_en`` and ``test_mode`` change only between the phases of a test, never
in functional operation. After a change of either, at least one cycle of the
100 MHz clock must pass without a pulse, so the next pulse comes 10 ns or more
after the change. For example, a capture lowers ``scan_en`` after the last
shift pulse, leaves one cycle idle and then pulses once, and the unload raises
``scan_en`` and leaves one cycle idle in the same way.

No timing check covers such a change. Each mode of sign-off holds both inputs
at a constant, the partition's implementation gives ``scan_en`` two core clock
cycles from its pin, and the top's implementation gives ``scan_en`` and
``test_mode`` ten cycles from its ports, so the idle cycle is what gives
``scan_en`` time to reach every register across the die. The scan flush
testbench checks the rule at every pulse and fails on a pulse at the first
clock edge after a change.
