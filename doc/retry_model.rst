Write retry protocol models
===========================

The write retry of a channel was model-checked in Murphi before its RTL was
written. Two models cover it. ``model/retry_messages.m`` describes the
messages between the controller, the gearbox and the DRAM behind the PHY, with
no notion of cycles. ``model/retry_pipeline.m`` describes the retry pipeline of
one partition cycle by cycle, with its registers and tables. Both are checked
with rumur, and the same properties are written into both. Three rules of
``interface.rst`` had to be changed or made precise and one was confirmed. The
late ECO, which starts a replay two bursts before the failing one, needed three
more rules, and the models showed that the start slot alone could not carry
it. All are described below.

Running the models
------------------

``make model`` at the top, or ``make -C model``, builds and checks every
configuration in the first table below. rumur generates C, which is compiled
with ``cc -O2 -mcx16`` and run with two threads. Fields that hold nothing,
such as an empty register or a slot outside the history, are undefined, so
that equal states compare equal. A run that takes longer than 300 s fails,
and the model has to be cut down. ``make -C model counterexamples`` runs the rejected
rules of the second table and passes only if each run still finds its
counterexample. The output goes to ``build/model``.

The figures were measured with ``make model THREADS=2`` and then
``make -C model counterexamples THREADS=2`` on a machine that other jobs were
loading at the same time, so the times are only a guide.

=====================  ==================================================  =========  ======
Run                    Configuration                                       States     Time
=====================  ==================================================  =========  ======
``messages``           8 slots, threshold 4, window 2                      1,092,831  25 s
``messages_eco``       8 slots, start two bursts back, threshold 3,        3,078,596  75 s
                       retry limit 2
``pipeline``           12 slots, threshold 7, stall delay 2                2,872,746  36 s
``pipeline_liveness``  8 slots, threshold 3, liveness proved               3,408,804  94 s
``pipeline_eco``       12 slots, start two bursts back, threshold 6,       4,448,364  58 s
                       retry limit 2
=====================  ==================================================  =========  ======

Every run ends with "No error found", and every cover statement in it is
reached. The counterexample runs stop within a second each, except the
liveness one, which has to explore the whole state space first (31 s). The two
commands took 6 min 4 s together.

What the models describe
------------------------

Message model
~~~~~~~~~~~~~

The controller sends bursts. The gearbox gives each the next slot, keeps its
data in the history and sends it to the DRAM, or sends slots again from the
history during a replay. Each transmission returns one EDC result, in order,
after any delay, and the result passes, mismatches, or collides with read
data. The gearbox discards results of abandoned transmissions by a one-bit
generation tag, counts mismatches of the oldest unchecked slot, retires it at
the limit, raises the stall for a replay or at the threshold, and overwrites a
slot only when it is neither unchecked nor one of the two kept before the
oldest unchecked slot. The honour window is a count: after each rise of the
stall, at most ``WINDOW`` more bursts may arrive. The DRAM pairs each data
transmission with the next write command of the controller.

A message in a state that does not expect it is an error. Such messages are a
burst with no free slot, a result for a slot with no check due, a result for a
burst no longer in the history, and data at the PHY without a write command.

Pipeline model
~~~~~~~~~~~~~~

One rule firing is one clock edge. The registers follow the partition
pipeline: the DFI input register, the RAM write in the same edge as the replay
select register, the CRC register, the PHY output register, the check queue
from the PHY register to the compare (``EDC_LAT`` + 2 entries), the mismatch
register and the decision, which is the RAM's read address latch. The tables
are the slot counter, the oldest unchecked slot and the unchecked count, the
count of slots written since reset, the generation tag, the replay pointer,
the retry count of the oldest slot, the number of slots a replay may go back
over (for the ECO) and the stall register. The replay reads
one slot per edge, and a slot is never read in the edge in which it is
written, so the replay then waits one edge. The stall is raised by a replay
and by the registered unchecked count at the threshold. No other stall or
bypass is modelled. In every edge the controller may send a burst, as far as
the stall allows, and the compare of a due check passes, mismatches or finds
read data on the EDC lanes.

``RETIRED_SLOT`` has no effect on the protocol, and holding it would multiply
the states by the slot count. Both models check instead, at each retirement,
that the retired slot is the oldest unchecked one and the one the reference
retires.

Sizes
~~~~~

The history is cut from 64 slots to 8 or 12. The two kept slots are a count
of bursts, not a share of the history, so they stay at 2. The threshold is
set as high as the rule allows, so that the history can become exactly full
and the check has no slack. The design leaves 3 slots spare. The ECO runs
lower the threshold by one, as the design's spare slots require (see the
findings), and raise the retry limit to 2, so that a mismatch of a re-sent
burst can restart a replay without retiring the failing one.

=====================================  =======  =======  ==========  ===========
Setting                                Design   Message  Pipeline    Liveness
=====================================  =======  =======  ==========  ===========
Slots                                  64       8        12          8
Kept before the oldest unchecked       2        2        2           2
Bursts written after the threshold     13       2        3           3
Stall threshold                        46       4        7           3
Slots spare at the limit               3        0        0           0
``EDC_LAT``                            1 to 31  any      1           1
``WR_SHIFT[5:4]``                      0 to 3   --       0           0
Stall register to input register       9        --       2           2
``RETRY_LIMIT``                        0 to 15  1        1           1
=====================================  =======  =======  ==========  ===========

In the design, the stall register's value in cycle s reaches the top port in
cycle s + 2. The controller may still send up to s + 5, and that burst reaches
the partition's input register at edge s + 8, so a burst at edge e is stopped
only when the stall was 1 in cycle e - 9. After the burst that brings the
registered count to the threshold is written, up to 9 + 1 + ``WR_SHIFT[5:4]``
bursts follow, 13 at most. With 46 + 13 + 2 = 61 of 64 slots, 3 slots are
spare at the worst case. The pipeline model uses a stall delay of 2, so 3
bursts follow.

A mismatch can arrive during a running replay only if the replay is longer
than the loop. At ``EDC_LAT`` 1, the result of the first replayed burst
arrives 8 edges after the decision, so the replay must hold at least 9 slots,
and the history at least 11. The pipeline model uses 12.
rumur's liveness proof is slow on 12 slots, so liveness is proved on 8 slots,
where that collision cannot occur. That run also leaves out read data on the
EDC lanes, which acts exactly as a mismatch.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Burst contents. A burst is known by its number, and the CRC, DBI, slips,
  transposition and UI shift are not modelled. The EDC outcome is a free
  choice.
* ``rst_n``, the datapath reset sequence and the quiet window after reset.
* ``CTRL.EDC_CHECK_EN`` at 0, partial ``dfi_wrdata_en`` values, and settings
  changed during traffic.
* The read path. Read data on the EDC lanes appears only as a collision
  outcome.
* Whole-cycle write shifts. They only lengthen the new-burst path and the
  window, which the threshold already covers.
* ``EDC_LAT`` above 1 in the pipeline, and retry limits other than 1 (2 in
  the ECO runs).
* EDC attributed one burst late. Each result belongs to its own transmission,
  and its outcome is a free choice, so a corruption that the DRAM reports one
  burst late is covered as a mismatch of the next burst.
* The two-cycle lead of the marks at the partition pin. A mark travels with
  its burst.
* In the message model, any bound on the delay of a result.

Properties
----------

============  ==============================================================
Kind          What is checked
============  ==============================================================
Ownership     A burst is written only to a free slot, never to an unchecked
              one or to one of the two kept slots. A slot is never read in the
              edge in which it is written. Every unchecked and kept slot holds
              its burst, and a read of any other slot is an error, since its
              contents are undefined.
Data          Every burst at the PHY, replayed or not, carries the data of its
              slot. Once the channel is quiet, the DRAM holds every accepted
              burst as the last write of its address, except retired bursts.
              In the message model, each write command is paired with the
              data of its own burst.
Order         Bursts reach the PHY in the order accepted, except that after a
              mismatch the order goes back to the failing slot, and then on
              in slot order. A repeated burst is always marked.
Attribution   A result is counted exactly when it belongs to the latest
              transmission of the oldest unchecked burst, compared against a
              reference that does not use the generation tag. The retry
              count, the retired burst and the replay start match the
              reference.
Timing        In the pipeline model, the first replayed burst reaches the PHY
              3 edges after the decision, so the loop is 7 cycles from the
              first EDC word.
Deadlock      Once the controller stops sending and every EDC passes, or
and livelock  only the oldest burst keeps failing, the channel always drains:
              every check is done and the stall is low. The failing burst is
              retired at its ``RETRY_LIMIT`` + 1-th mismatch.
ECO           A replay that starts two bursts before the oldest unchecked
              one, or fewer after a reset or a retirement, finds those slots
              intact and starts where the reference does. A result of a
              re-sent earlier burst is told from the oldest's own by its
              slot, and its mismatch counts against the oldest. The message
              model also checks the DRAM's last write of every re-sent burst.
============  ==============================================================

Cover statements make sure that each run reaches the cases where events meet.
These are a burst accepted during a replay and after the stall rose, a
mismatch during a replay, a discarded result, a retirement, the replay waiting
for a slot being written, a collision on the EDC lanes, and the history at its
limit with the stall raised by the threshold alone. The ECO runs also reach a
mismatch of a re-sent earlier burst, a replay restarted by one, and a start
clamped by the history.

Findings
--------

Each finding is a rule that ``interface.rst`` should state and a directed
scenario for the testbench. The models carry the rule as stated here. The
traces below are shortened to the events that matter, with bursts numbered
from 0 after reset.

Every burst at the PHY is marked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``interface.rst`` marks replayed bursts only, and the controller issues a
write command for each mark, which the PHY pairs with data in order. A
controller that commands new bursts when it sends them then loses the pairing
(run ``messages_replay_marks``).

#. The controller sends bursts 0 and 1 and commands both.
#. Burst 0 reaches the PHY, and its EDC mismatches before burst 1 has left.
#. The replay sends burst 0, marked, and the controller commands it again.
#. The PHY pairs the replayed data of burst 0 with the command of burst 1.

Every burst that leaves for the first time inside a replay does this. Such
bursts include those sent within the honour window and those still in the
write pipeline at the decision. A controller cannot fix it by commanding
each burst when its data is due at the PHY (6 + ``WR_SHIFT[5:4]`` cycles after
sending) unless a mark shows then. The replay's wait cycle can fall on exactly
that cycle (run ``pipeline_replay_marks``).

#. Burst 1 mismatches, and the decision reads slot 1.
#. Bursts 2 and 3 arrive back to back. The replay reaches slot 2 in the cycle
   in which it is written, and it waits.
#. The wait reaches the PHY in the cycle in which burst 3 is due. No burst and
   no mark are there, so the controller takes burst 3 as sent.

Rule: every burst is marked in the cycle its UI 0 is at ``phy_wrdata``, new
or replayed. ``interface.rst`` now names the marks ``dfi_wrdata_sent`` and
``dfi_wrdata_slot``. The controller issues
exactly one write command for each mark, in order, and none when it sends a
burst. The alternative keeps marks for replayed bursts and removes the wait
cycle with a register that holds the burst being written for the replay
select. That costs 256 flops and a mux input in the stage from the RAM data,
the longest in the loop.

Tests: ``replay_marks_honour_window``, a mismatch while the controller sends
through its whole honour window, checking one mark per burst, in the order of
the data, with its slot. ``replay_catch_up``, bursts sent back to back into a
replay until it reaches the slot being written, checking the wait cycle and
the data and mark of every burst.

Generation tag at the replay select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the check queue takes the generation tag when a burst leaves the PHY, a
burst that was already past the replay select at the decision gets the new tag
(run ``pipeline_gen_at_queue``).

#. Bursts 0, 1 and 2 are sent, and burst 0 mismatches.
#. The decision toggles the tag while burst 2 is in the PHY output register.
#. Burst 2 is queued with the new tag. Its result, a pass, is counted,
   although burst 2 will be sent again and slot 0 is still unchecked.

Rule: a burst takes the generation tag in the edge in which it enters the
replay select register, and the tag travels with it to the check queue. A
burst selected in the edge of the decision itself carries the old tag. One
bit is enough. The models use one bit and check it against an unbounded
reference.

Test: ``replay_with_bursts_in_flight``, a mismatch on burst n while n + 1 to
n + 3 are between the replay select and the PHY and pass, checking that their
results are discarded and that each is sent again after n.

Newest slot after a retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a retirement of slot n, the replay starts at n + 1, and there is no
replay if n is the newest slot. If a burst written in the decision cycle
counts as the newest, the loop grows to 8 cycles (run
``pipeline_retire_newest``).

#. Burst 0 mismatches twice and is retired at the limit of 1.
#. Burst 1 is written, and enters the replay select as a new burst, in the
   decision edge.
#. The replay starts at slot 1, which cannot be read in its write cycle. It
   waits, and the first replayed burst reaches the PHY one cycle late. Burst 1
   also goes out twice.

Rule: the newest slot is the last one written before the decision edge. A
burst written in the decision cycle leaves as a new burst, and no replay
starts for it. With this rule the first replayed burst always leaves 7 cycles
after the first EDC word.

Test: ``retire_with_write_at_decision``, ``RETRY_LIMIT`` 0 and a failing
burst n, with n + 1 sent so that it is written in the decision cycle. No
replay may start, and n + 1 leaves once. Run it again with n + 1 one cycle
earlier, where the replay of n + 1 must leave 7 cycles after the EDC.

Stall threshold
~~~~~~~~~~~~~~~

The threshold, the bursts that follow it and the two kept slots must fit in
the history. With a threshold one above that, the last burst of the window
finds no free slot (run ``messages_stall_late``).

#. Bursts 0 and 1 pass, so slots 0 and 1 are kept.
#. Bursts 2 to 6 make 5 unchecked, and the stall rises.
#. The window lets bursts 7 and 8 follow. Burst 8 finds no free slot.

Rule: the threshold plus the bursts that can follow it plus 2 must not exceed
64. The stall compares the registered unchecked count, and up to 13 bursts
follow, so 46 is safe with 3 slots to spare.

Test: ``history_limit``, ``EDC_LAT`` 31 and ``WR_SHIFT`` 63, with a mismatch
held on the oldest burst while the controller uses every cycle of its honour
window, checking the stall at 46, no overwrite, and the two kept slots.

Decisions
~~~~~~~~~

The spec leaves these points open. The models fix them as follows, and each
is a rule to state.

* A slot number is taken at the RAM write. The unchecked count is a register,
  and the stall register compares it, so the stall follows the count one
  cycle later.
* Every counted result belongs to the oldest unchecked slot. Results with a
  stale tag are discarded and leave the retry count alone.
* A replay ends in the edge in which its pointer equals the slot counter and
  no burst is being written. A burst written in that edge keeps the replay
  going, and it is read in the next edge.
* A mismatch during a replay abandons it, toggles the tag and restarts from
  the failing slot, and the abandoned replay's results are discarded, as the
  spec says. The 12-slot run reaches this with the abandoned bursts still in
  the pipeline.
* Read data on the EDC lanes counts as a mismatch, as the spec says, and it
  needs no further rule.

Test: ``replay_abandoned``, a mismatch on the first replayed burst of a replay
longer than ``EDC_LAT`` + 8 slots, checking the restart, the discarded results
and the data.

Late ECO: replay start two bursts back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the ECO a subtract of 2 and a clamp to slot 0 on the registered
failing slot, and nothing else. The models show that this is not enough and
fix three rules, which ``interface.rst`` states. The directed tests are in the
ECO testbench (``eco/replay_start_tb.patch``, run ``+test=eco``, one case per
channel), and ``make eco-cases`` runs that testbench against the RTL with each
rule broken again (``tests/cases/eco_bench_*.patch``) and against the frozen
RTL.

Results of the re-sent earlier bursts. Slots ``n - 2`` and ``n - 1`` passed
before, so their new results do not belong to the oldest unchecked slot. If
every result with the current generation tag counts for the oldest, as in the
frozen controller, the pass of a re-sent ``n - 2`` is taken as the pass of
``n`` (run ``pipeline_eco_start_only``).

#. Burst 0 passes, and burst 1 mismatches.
#. The replay starts at slot 0, one back, since only one burst lies before
   burst 1 since reset.
#. The re-sent burst 0 passes, and the decision counts it for slot 1, which
   has not been checked again.

If the results are told apart and discarded instead, a corrupted re-send is
never noticed (run ``messages_eco_resent``).

#. Burst 0 passes, and burst 1 mismatches. The replay starts at burst 0.
#. The re-sent burst 0 mismatches. Its result is discarded, burst 1 passes, and
   the DRAM keeps a corrupted burst 0 with no status set.

Rule: the decision keeps the oldest unchecked slot in a register and tells a
re-sent earlier burst by a slot that differs from it. The pass of a re-sent
burst is discarded. Its mismatch counts against the oldest unchecked slot,
raises that slot's retry count and restarts the replay two slots back, or
retires the slot at the limit.

Tests: ``mid-traffic`` (channel 4), where the re-sent bursts 28 and 29 pass
and burst 30 mismatches again, and ``re-sent-mismatch`` (channel 5), where the
re-sent burst 8 mismatches and the replay restarts at 8. Both are checked by
the order of the bursts at the PHY, the marks, ``REPLAY_COUNT`` and
``EDC_FAIL_COUNT``, and by the DRAM's contents.

The base of the start slot. The failing result can be that of a re-sent burst,
so going back from the failing result's slot goes back four bursts from the
oldest unchecked one, into slots that have left the history (run
``pipeline_eco_failing_slot``).

#. Burst 0 passes, and burst 1 mismatches. The replay starts at burst 0.
#. The re-sent burst 0 mismatches, which counts against burst 1.
#. The replay starts one back from slot 0, at slot 11, which holds nothing.

Rule: the start slot is formed from the registered oldest unchecked slot, not
from the failing result's slot. Test: ``re-sent-mismatch`` (channel 5).

Results after a retirement. When a re-sent burst's mismatch retires the oldest
slot ``n``, the re-send of ``n`` itself can still be due, with the current tag
if no replay started. Counted as a re-sent burst, its mismatch then falls on
an empty history (run ``pipeline_eco_retired_span``).

#. Burst 0 passes, and burst 1 mismatches. The replay sends bursts 0 and 1
   again.
#. The re-sent burst 0 mismatches, and burst 1 reaches its limit of 1 and is
   retired. Burst 1 is the newest, so no replay starts and the tag stays.
#. The re-sent burst 1 mismatches, and the decision counts it against the
   oldest unchecked slot, of which there is none.

In the RTL such a decision would start a replay at the slot counter and send a
slot that holds nothing. Rule: a retirement empties the span that a replay may
go back over, so results still due from re-sent bursts are discarded, and no
later replay goes back past the retired burst. The span then grows by one with
each burst that passes, up to two. The same count gives the clamp after a
reset. Test: ``re-sent-retirement`` (channel 7), and ``retirement``
(channel 3), where a mismatch of the second burst after the retired one starts
at the first after it.

A history without a spare slot. If the threshold leaves no slot spare, the
start two bursts back can equal the slot counter. A replay that runs until the
pointer reaches the slot counter then sends nothing (run
``messages_eco_full_history``). With 6 bursts unchecked and 2 kept in 8 slots,
the oldest mismatches, the replay is empty, and the stall stays up. The design
leaves 3 slots spare, so this cannot happen there, and the ECO runs lower the
threshold by one. Test: ``history-limit`` (channel 6), where burst 10 fails
three times while the controller fills the history to 50 unchecked bursts, and
every replay starts at 8 and sends every burst that had left.

With these rules the replay still leaves 7 cycles after the first EDC word,
and the kept slots are enough. The remaining cases of the start rule are
tested in the same run: ``first-burst`` and ``second-burst`` (channels 0 and 1,
both starting at slot 0) and ``slot-wrap`` (channel 2, bursts 64 and 129
starting at slots 62 and 63).
