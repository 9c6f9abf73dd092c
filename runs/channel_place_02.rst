Channel partition, placement at FIFO depth 2
============================================

The RTL with the alignment FIFO at depth 2 and the burst marks
``dfi_wrdata_sent`` and ``dfi_wrdata_slot``, in the outline of
``channel_synth_02.rst`` (die 79.164 x 158.22 um), run by
``make channel-grt`` with the clock tree changes of ``channel_cts_01.rst``.
Placement meets timing with margin, the floorplan check passes, and the run
went on through the clock tree and global route.

.. image:: img/dgb_channel_place.png
   :width: 200px

Flops are orange, other logic grey, the retry RAMs blue with their keep-outs,
the M6 bands kept for the top hatched red, and the partition's M6 straps blue
lines between the bands.

Log lines
---------

::

    retry RAM 0: u_wr_side.g_ram\[0\].u_ram.u_macro at (19.980, 4.860) R0
    retry RAM 1: u_wr_side.g_ram\[1\].u_ram.u_macro at (19.980, 41.040) R0
    retry RAM 2: u_wr_side.g_ram\[2\].u_ram.u_macro at (19.980, 82.890) R0
    retry RAM 3: u_wr_side.g_ram\[3\].u_ram.u_macro at (19.980, 119.070) R0
    scan flops: 6325
    [INFO RSZ-0027] Inserted 622 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 607 BUFx2_ASAP7_75t_L output buffers.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 95.776 um^2 (+1.96%)
    scan chain 0: 790 flops
    ...
    scan chain 7: 791 flops
    [INFO RSZ-0046] Found 2335 endpoints with hold violations.
    [INFO GRT-0018] Total wirelength: 259621 um

Figures
-------

Functional mode, setup at the slow corner and hold at the fast corner, with
OCV, the macro's derate and the uncertainties. Placement and tree use
placement parasitics, the global route the router's.

==================================  ===========  ===========  ============
Figure                              Placement    Clock tree   Global route
==================================  ===========  ===========  ============
Setup WNS                           +42.7 ps     +26.1 ps     +30.0 ps
Setup TNS                           0            0            0
Hold WNS                            -2.4 ps (1)  -28.5 ps     +8.1 ps
Standard cells (no taps)            30,871       37,382       37,755
Standard-cell area                  4,605 um²    5,230 um²    5,258 um²
Utilization                         46.1%        51.3%        51.5%
SLVT share of cells                 6.8%         5.8%         5.8%
Global route overflow                                         0
Clock skew (1), slow / fast                                   88.6 / 73.3 ps
==================================  ===========  ===========  ============

(1) Hold at placement with ideal clocks. Skew as ``report_clock_latency``
gives it, earliest early against latest late arrival, so with the clock
path's OCV. The late arrivals alone span 251 to 305 ps at the slow corner.

Placement grew the cell area by 11.3% over synthesis (4,136 um²), in line with
the factor of 1.11 that sized the outline. The tree added 5,901 ``BUFx2``
hold buffers and 368 clock buffers. The shift mode at placement has
+6,664.8 ps of setup slack.

Worst paths at placement
------------------------

The worst endpoint, at +42.7 ps, is ``scan_out[5]``. The tail of chain 5 is
the FIFO output register ``u_rd_path.u_fifo.dfi_rddata[163]``, whose
``SDFHx1`` drives both its own port buffer and the scan-out port buffer at the
north end of the west edge, 22.6 fF with a 290 ps slew. The other scan tails
follow at +66 to +73 ps.

=================  ===========  ===============================================
Ports              Worst slack  Path
=================  ===========  ===============================================
west inputs        +256.5 ps    ``cfg_req_data[15]`` to its pin register
west outputs       +99.0 ps     FIFO output register to ``dfi_rddata[163]``
east inputs        +357.0 ps    ``phy_rddata_valid`` to its pin register
east outputs       +180.8 ps    UI shift register to ``phy_wrdata_en[15]``
=================  ===========  ===============================================

Inside, the worst register path (+115.8 ps) is again the ``WR_SHIFT`` setting
through the cycle-delay select and DBI encode into
``u_wr_side.u_wr_path.u_encode.encoded_data[42]``. The RAM read data through
the replay select and DBI encode has +241.1 ps, and the decision stage
+300.7 ps at ``raddr_in`` and +324.0 ps at ``ren_in``, over the 150 ps that the
late ECO needs. No path needs an RTL change.

Checks
------

``scripts/check_floorplan.tcl`` passed every item on the placed database and
on the CI database after global placement (where 372 cells still overlap the
RAM keep-outs before legalization and are not judged). The CI gate
(``make channel-ci``) passed in both modes; in shift it left 3,255 endpoints
behind clock gates held open by ``scan_en`` to signoff, since OpenSTA passes
no clock edge through such a gate. ``signoff run --early`` gave PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passed, on both
databases.

Stage times on 8 threads, with other work on the machine: synthesis 1.3 min,
floorplan 2.2 min, global placement 4.1 min, resizing and detailed placement
1.5 min, clock tree 2.1 min, global route 7.6 min.

Not checked
-----------

Detailed routing, extraction, IR drop and the whole sign-off run. The skew
left after the tree (``channel_cts_01.rst``) is open.
