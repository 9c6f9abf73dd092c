Channel ECO 02: repair in rounds, and the router's patches kept
================================================================

This run repeats the late ECO on the replay start (``eco/replay_start_rtl.patch``). It starts from the
same frozen routed partition as ``runs/channel_eco_01.rst`` (``runs/channel_route_04.rst``). Its timing
step now repairs in up to three rounds, each on the parasitics extracted after the round before. Round
*n* uses a setup margin of 0, 5 or 10 ps and a hold margin of 3, 6 or 10 ps. Only endpoints below the
margin are repaired.

First stage run (commit ``b55b029``)
------------------------------------

``make channel-late-eco ECO_FROZEN_TARGET=`` on 6 threads, from 15:52. The step times were: compare 35 s,
patch 1,687 s and extract 23 s. The timing step took 8,037 s, of which 67 min were spent stopped
(``SIGSTOP``) while the top routed. The final report and GDS took 162 s. The compare and patch steps gave
the same 96 endpoints and the same patch as ``channel_eco_01``. The flow's figures on extracted
parasitics (``eco_timing.txt``)::

    routed slow: setup -25.4 ps, hold 22.0 ps
    routed fast: setup 179.2 ps, hold -32.2 ps; 10 slew misses
    round 1: 34 cells, 6,999 nets routed again   slow setup  -7.2 ps   fast hold -5.5 ps
    round 2: 18 cells, 6,960 nets routed again   slow setup -10.7 ps   fast hold +5.6 ps
    round 3: 12 cells, 4,137 nets routed again   slow setup +12.0 ps   fast hold +5.1 ps

Round 1 equals the single round of ``channel_eco_01``. In round 2 the setup repair estimated +8.6 ps on
the nine failing endpoints (``u_regs.cfg_wr_shift[4]`` into the write encoder), and the route came out
19 ps worse. With a margin of 10 ps, round 3 met both.

``make channel-eco-signoff`` on that database was stopped after 15 of its groups. Slack passed; its one
failing item was the pending row of ``channel_eco_01``, which had nothing left to cover. Two groups
failed:

- lvs (gds/wires): 20 M2 wire pieces of the database were missing from its GDS.
- routing: 15,642 M2 minimum-area misses, 1,825 M3 corner-spacing misses and others. The item's note
  said that no wire had a patch, because ``extract_parasitics`` drops them.

The cause was in the new timing step. Each round extracted its parasitics in the step's own session, and
the database written after the rounds had lost every patch that the router had made. The GDS step's
KLayout DEF reader also warned 21 times that it had joined paths with short-edged begin or end segments
on M2, at the places of the missing pieces. The frozen partition's GDS step gives no such warning.

Second run (commit ``bb437a1``)
-------------------------------

Each round now writes its database (``6_eco_round<n>.odb``) and extracts it in a child session
(``eco_extract.tcl`` with ``ECO_EXTRACT_NAME``). The final extraction runs the same way. The timing step
and the final report ran again on the patched database of the first run, with the commands of
``channel-late-eco-steps``, from 19:20 (``timing: 4128 s``). The compare and patch steps were not run
again, since their scripts and inputs had not changed. The stage's stamp still holds the scripts of
``b55b029``, so the next ``make`` runs the whole stage again.

The rounds gave the same figures as in the first run, round for round (round 3: setup +12.0 ps at SS,
hold +5.1 ps at FF).

``make channel-eco-changes``, from the frozen to this ECO database::

    ECO_CHANGES cells_added 1278, cells_removed 1106, cells_resized 19, cells_moved 16, fill_added 2195,
    fill_removed 1836, fill_changed 777, nets_rerouted 14235, nets_added 1278, nets_removed 1106

On the first run's database, with its patches lost, the same count read 39,033 nets routed again. The GDS
step gave no "Joining path" warning this time.

``signoff run signoff/dgb_channel_eco.toml -j 3 --record`` on this database, from 20:38 to 21:04::

    SIGNOFF FAIL dgb_channel_eco (not signed off): 28 passed; failed: lvs; not applicable: antenna,
    rebuilt, levels, faults, record

Every check of the design passes, among them frozen (7 of 7), slack (36 of 36), routing (6 of 6), drc,
equiv, gatesim, bench (13 of 13, with the retry-loop and replay-start goals), coverage and mutants. lvs
passes all of its own items and fails only on the row ``dgb_channel_eco:lvs`` in ``signoff/pending``.
That row was written for the first run's database and had nothing left to cover, so it is now removed.
The verdict is therefore not SIGNOFF PASS. The next sign-off run, without the row, was not made in this
session. ``runs/signoff.csv`` holds this run's 18 figures: setup +12.0 ps and hold +5.1 ps.

Stage through make, and sign-off without the stale row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a machine with an empty build folder, the frozen partition was rebuilt (``runs/top_route_12.rst``),
and ``make channel-late-eco`` then ran the whole stage from 23:41 to 03:01, beside the top's run
(compare 66 s, patch 3,698 s, extract 47 s, timing until 02:58, final report and GDS 172 s). The rounds
repeated the figures above (round 3: setup +12.0 ps at SS, hold +5.1 ps at FF), and ``ECO_CHANGES`` was
the same line as above, 14,235 nets routed again.

``make channel-eco-signoff SIGNOFF_FLAGS=--record`` (``-j 3``), from 03:01 to 03:47::

    SIGNOFF PASS dgb_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the 29 are frozen, slack, routing, lvs, drc (3 of 3), bench, coverage and mutants (2 of 2).
