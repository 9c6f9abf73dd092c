Channel partition, first placement
==================================

The first run of the complete channel through global and detailed placement,
``make channel-place`` on the outline of ``channel_synth_01.rst``, with scan
flops swapped in after the floorplan and eight chains stitched after global
placement. It decided that the floorplan and placement settings stand and that
the RTL needs no change for timing at this stage.

Flow
----

The floorplan scripts placed the 1,246 pins lane by lane on M4, the four RAMs
in one column 20 um from the west edge, centred on their lanes with 9 um
between the two RAMs of a byte, and cut six M6 bands of 854 of the 2,531 M6
tracks (33.7%). ``scan_insert.tcl`` swapped 6,842 flops to ``SDFHx1`` and
tied their ``SE`` to ``scan_en``. The placer added port buffers and stitched
the chains::

    [INFO RSZ-0027] Inserted 622 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 607 BUFx2_ASAP7_75t_L output buffers.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 114.513 um^2 (+2.20%)
    scan chain 0: 855 flops
    ...
    scan chain 7: 856 flops
    [INFO FLW-0012] Placement violations .

Global placement ran timing-driven and without the routability mode. The
global route of this placement, taken on through the clock tree in
``channel_cts_01.rst``, had no overflow on any layer at 24.7% use of the
routing resources (M6 at 7.9% of its tracks outside the bands), so the
routability mode, which otherwise takes most of the global placement time,
stays off.

Figures
-------

Timing is the functional mode (``constraints/dgb_channel/func.sdc``) at the
slow corner for setup and the fast corner for hold, with 5% OCV, the macro's
10%, the uncertainties and placement parasitics, clocks still ideal.

===========================================  ==================
Figure                                       Placed
===========================================  ==================
Setup WNS, SS                                +56.7 ps
Setup TNS, SS                                0
Hold WNS, FF (ideal clocks)                  -2.4 ps
Standard cells (no taps)                     32,551
Standard-cell area                           4,922 um²
Utilization (cells and RAMs over the core)   46.5%
SLVT share of cells                          7.0%
Scan chains                                  8, 855 or 856 flops
===========================================  ==================

``scripts/check_floorplan.tcl`` passed every item on this database, and
``signoff run --early`` gave PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed.

Worst paths
-----------

The twelve worst endpoints are ports. The worst, at +56.7 ps, are the scan
chain tails to ``scan_out`` and ``dfi_rddata_crc_error`` and
``dfi_rddata_valid``, whose registers sit some way from the west edge.
Against the partition's own share of each budget the ports stand as follows.

=================  ===========  =================================================
Ports              Worst slack  Path
=================  ===========  =================================================
west inputs        +236.9 ps    ``cfg_req_valid`` to its pin register
west outputs       +102.2 ps    FIFO valid register to ``dfi_rddata_valid[1]``
east inputs        +360.3 ps    ``phy_rddata_valid`` to its pin register
east outputs       +238.5 ps    UI shift register to ``phy_wrdata_en[15]``
=================  ===========  =================================================

Inside the partition the worst register path has +116.0 ps. It runs from the
``WR_SHIFT`` setting register ``u_regs.cfg_wr_shift[5]`` through a buffer tree
of 39 and 21 loads, the cycle-delay select, the DBI popcount and inversion
into ``u_wr_side.u_wr_path.u_encode.encoded_data[118]``. The retry loop's
stage from the RAM's read data (239.8 ps with the macro's derate) through the
replay select and DBI encode has +231.4 ps, and the decision stage, the RAM's
read address latch, has +323.8 ps (``raddr_in``) and +356.0 ps
(``ren_in``), against the 150 ps that the late ECO needs. No path points at
the RTL.

Not checked
-----------

Hold is judged only after the clock tree. The shift mode was timed too
(+6,698.7 ps setup) and showed nothing new.
