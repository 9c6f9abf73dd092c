Top checks 01: early sign-off and floorplan check of dgb_top
=============================================================

Two checks hold the top between full runs. ``signoff run --early`` reads the mode SDCs on the
synthesised netlist or the placed database, and ``scripts/check_top_floorplan.tcl`` holds the placed
database to the floorplan targets. Both ran here with the scratch abstract of ``dgb_channel`` in
place of the partition's own views (``-D channel_views=...`` for signoff, ``CHANNEL_VIEWS=...`` for
make), because the partition had no abstract yet.

Early sign-off on the synthesised netlist
------------------------------------------

The first attempt could not build the partition's model, since the partition RTL did not yet have
its retry controller, and signoff then falls back to the RTL for the macro's ports::

    ERROR sdc          0 of 1 items passed, 19 s
            error run: the model cannot be read: %Error-MODMISSING: rtl/dgb_wr_side.sv:99:3:
            Cannot find file containing module: 'dgb_retry_ctrl'

The configuration now takes the partition's views from ``[vars] channel_views``, and with the
scratch abstract there the run passed everything that an early run judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  constrained  19 of 19 items passed, 258 s
    PASS  sdc          20 of 20 items passed, 273 s
    figures: timed_endpoints=46456 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL dgb_top (not signed off): 4 passed; not applicable: placement

The four exceptions are the case analyses on ``scan_en`` and ``test_mode`` in each mode. Without the
partition's views the run still depends on its RTL being complete.

Floorplan check
---------------

The check was first run on a copy of the floorplan in which ``u_channel2`` was turned to R0 and
lifted by 6 um. It failed as it should, with exit status 1::

    FAIL partition_2: u_channel2 R0 FIRM at (84.08, 200.16)
    FAIL phy_gap_2: PHY edge 84.08 um from the die edge
    FAIL channel_0_2: 12.0 um between pairs 0 and 1
    FAIL phy_lane_level: 625 PHY lane ports away from their partition pin's height
    FAIL m6_grid_2: 64 top supply shapes on M6 over u_channel2
    FAIL m6_sideband_2: 74 sideband and training ports outside the free M6 bands
    6 floorplan checks failed

Run on the real floorplan after the scratch abstract took the partition's six M6 bands, the check
failed where it should have passed::

    FAIL m6_grid_0: 12 top supply shapes on M6 over u_channel0
    FAIL m6_grid_2: 8 top supply shapes on M6 over u_channel2
    8 floorplan checks failed

The core grid's M6 straps crossed every partition where a free band let them through::

    VDD 5.268 39.093 245.812 39.381
    VSS 3.268 38.709 243.812 38.997

so the grid took the tracks that the partitions keep for the top's buses. The grid generator cuts its
straps only at a macro's own obstructions, and the free bands have none. The power grid script now
puts an M6 obstruction over each partition while the grid is generated and removes it afterwards
(``flow/dgb_top/post_pdn.tcl``), so the M6 straps stop at the spine and the band.

On the placed database of ``top_place_03`` every check passed, with exit status 0::

    PASS partition_2: u_channel2 MY FIRM at (2.0, 194.16)
    PASS channel_0_2: 6.0 um between pairs 0 and 1
    PASS port_sides: 0 ports off their edge
    PASS phy_lane_level: 0 PHY lane ports away from their partition pin's height
    PASS dfi_order: 0 DFI ports out of channel and lane order
    PASS m6_free_0: 35.0% of the height free on M6
    PASS signal_layers: 0 signal wire shapes above M7
    PASS routing_setting: maximum routing layer level 7 (M7 is 7)
    0 floorplan checks failed

Early sign-off on the placed database
-------------------------------------

``signoff run signoff/dgb_top.toml --early build/dgb_top/placed.odb`` with the scratch views gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 22 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  constrained  19 of 19 items passed, 252 s
    PASS  sdc          20 of 20 items passed, 267 s
    figures: timed_endpoints=46500 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL dgb_top (not signed off): 5 passed

As CI runs it, on the netlist of ``make top-synth`` with no partition views (the partition read from
its RTL as a black box), it gave SIGNOFF PARTIAL with lock, sdc (20 items), constrained (12) and
exceptions (3) passing. That run notes that the 64 partition scan outputs have no driver yet and that
the partition's paths were not judged, since it has no Liberty.

What these checks leave out
---------------------------

The early runs judge no slack and no clock. The floorplan check reads the routing layers from the
wires, so on a placed database it can only confirm the routing setting and that no signal wire
exists yet above M7. Neither check has seen the partition's own abstract.
