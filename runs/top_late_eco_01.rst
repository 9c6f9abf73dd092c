Top late ECO 01: the closed top with the ECO'd partition
=========================================================

This is the first run of ``make top-eco`` on current databases. It takes the closed top of
``runs/top_route_12.rst`` (flow of commit ``6514ec2``) and the partition of the late ECO of
``runs/channel_eco_02.rst`` (``SIGNOFF PASS dgb_channel_eco``, 29 passed). It relinks the eight instances
to the ECO'd abstract, extracts the routed top again and times it with both the frozen and the new views.

Views
-----

``make channel-eco-views`` wrote the ECO'd partition's views, one corner a session, in 3 min. The clock
insertion of the ECO'd partition against the frozen one, from the views' ``insertion_CORNER.txt``::

    corner  clock pins   min / mean / max (ps), ECO'd       frozen
    slow    6,337        193.5 / 206.2 / 311.1              192.5 / 205.1 / 308.9 (6,329 pins)
    typ     6,337        146.8 / 160.7 / 244.7              146.9 / 159.7 / 242.5
    fast    6,337        120.0 / 135.1 / 207.4              119.5 / 134.3 / 205.2

The patch adds 8 registers.

Relink and timing call
----------------------

``make top-eco`` ran from 07:29 to 08:29, on 4 threads, alongside the frozen top's sign-off. Relink
(``flow/dgb_top/relink_partition.tcl``) kept every pin of the partition. The abstract's obstructions
changed, by layer, as follows::

    M2 +13 / -12    M3 +180 / -182    M4 +2 / -3    M6 +152 / -91
    37,133 obstruction shapes routed against, 37,848 in the new abstract; 8 instances relinked

Timed on the relinked top's own extraction, the frozen and the new views give the same figures: slow hold
+29.7 ps, fast hold +7.9 ps, 32 slew violations. ``timing_call.txt`` therefore reads "no timing stage".
``scripts/eco_changes.tcl`` against the closed top::

    ECO_CHANGES cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, fill_added 0,
    fill_removed 0, fill_changed 0, nets_rerouted 0, nets_added 0, nets_removed 0

Sign-off
--------

``make top-eco-signoff`` with every group but drc (``--only``, ``-j 5``, signoff 1.6d), from 08:30::

    PASS  lock size structure design equiv crossings placement bench coverage frozen gatesim rtl power
          grid macros parasitics corners mutants
    FAIL  electrical   7 of 13 (the 32 slew pins at SS of runs/top_route_12.rst)
    FAIL  slack        28 of 30 (setup -117.9 ps at SS on 86 endpoints; output setup -20.5 ps)
    FAIL  lvs          6 of 7
          shorts: 4 shorts: phy_sb_rx_data[6] to the inside of u_channel0, phy_sb_rx_data[89] to the
          inside of u_channel2, phy_sb_tx_data[100] to the inside of u_channel3, phy_sb_tx_data[172] to the
          inside of u_channel5

Electrical and slack equal the closed top's, since no cell or wire of the top changed. The lvs failure is
new. It is a real short in the merged GDS, not a view mismatch.

Cause of the four shorts
------------------------

The partition reserves six M6 bands, each the middle third of one sixth of its height, for the top's buses
(``flow/dgb_channel/floorplan.tcl``). The abstract that the top routes against keeps each M6 shape of the
partition as an obstruction of its own, so the top's router may use any M6 track over a partition that
the partition's wires happen to leave free, in the bands or not.

- ``phy_sb_rx_data[6]``: sign-off's exported DEF of this run shows its M6 segment over ``u_channel0``
  running at y = 92.688 um. That is 34.128 um in the partition, just below the band from 35.120 to
  44.016 um. The frozen partition had no M6 wire there. The ECO's reroute of 14,235 nets put new M6 wires
  there (152 M6 obstructions added).
- Over the eight partitions of the closed top, sign-off's ``layout/final.def`` of runs/top_route_12.rst
  puts most of the top's M6 wiring outside the bands (counts below). Any change of the partition's M6
  wiring can short one of those wires.

``make top-m6-bands`` (``scripts/check_m6_bands.py``, new) counts the top's M6 segments and the vias
landing on M6 over each partition in sign-off's exported DEF. On the closed top it reads::

    M6BANDS 8 partitions, height 158.22 um; top M6 over them: 712 segments and 649 vias in the bands,
    979 segments and 1322 vias outside on 759 nets
    M6BANDS: FAIL

Its two written cases (``make m6-bands-cases``, in CI) are one net inside a band, which passes, and the
same net at 34.128 um, which fails.

The frozen table of ``signoff/dgb_channel_eco.toml`` keeps pins, pin order and outline. It does not keep
the partition's M6 free space outside the bands, and the relink step counts the changed obstructions
without checking the top's wires against them.

The fix belongs to the contract between the levels. The top's wires over a partition must stay on M6 in
the bands, through M6 routing obstructions over each partition outside its bands at the top, or an
abstract that covers M6 there. Then the ECO'd partition cannot reach a top wire. The relink step should
also fail when a top wire overlaps an added obstruction. Neither change has run yet. The top must be routed
again for the first, and the ECO'd top then relinked.

Flat timing
-----------

``make top-eco-flat-timing`` on the two ECO'd sign-off layouts (extracted parasitics of each level):

- func, SS: setup at the top -115.8 ps (80 endpoints, TNS -929.4 ps, the port inputs and spine paths of
  runs/top_route_12.rst), across the boundary +73.0 ps, inside the partitions +19.7 ps (the ECO'd partition:
  ``u_regs.cfg_wr_shift`` into the write encoder). Shift mode is met.
- func, FF: hold met, +3.1 ps across the boundary (``dfi_rddata[255]`` of channel 6 into station 1), +5.1 ps
  inside, 0 failing endpoints.
- Level skew: -10.9 to +7.8 ps at SS, -8.8 to -5.6 ps at FF, within 47 ps.

The script ends with flat_timing: FAIL, on the setup at the top.

Sign-off groups that ended after the above: ``ir`` FAIL on the analysis of the 'tool:' row (drop/VDD
4.7709%, drop/VSS 4.5354%; the closed top read 4.7551% and 4.5204%).

Not run
-------

- drc on the ECO'd top.
- The routed-database timing stage: the views did not call for it.
- Hand-off from the ECO'd databases, since the ECO'd top fails lvs.
