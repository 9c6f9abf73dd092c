Top placement 02: regions, port buffers and the partitions' area
=================================================================

These runs carried the placement of dgb_top through detailed placement and into setup repair, each
stopped once it had shown its fault. All rest on the scratch abstract of ``dgb_channel``.

Legalization stalled on fenced regions and cells over the partitions
---------------------------------------------------------------------

With the router in its own region, detailed placement ran for over 35 minutes with its time in the
diamond search::

    45.66%  [.] dpl::Opendp::diamondSearch
     2.82%  [.] dpl::Opendp::checkRegionOverlap

Two things caused it. Repair of slew had left 4,099 buffers over the partitions, where the spine nets'
Steiner trees cross them, and legalization treats every region as a fence. The eight station 0
regions tile the DFI band, so the 4,266 port buffers there and the repair buffers of the spine nets
had to leave the band. With the regions released and the buffers moved to the spine side of their
partition, legalization still failed on 273 cells::

    Total Placement Failures:        273
    [ERROR DPL-0036] Detailed placement failed.

These were port buffers of the PHY ports, which sit 2 um from their partition with no rows between.
The fixes that followed:

* Port buffers are inserted everywhere but on the 5,000 PHY lane nets, whose partition pin is the
  buffer (``flow/dgb_top/buffer_ports.tcl``).
* The regions guide global placement only and are released after it
  (``flow/dgb_top/release_regions.tcl``).
* Cells that placement or repair leaves over a partition, or between a partition and the die edge,
  move to the partition's spine side (``flow/dgb_top/clear_partitions.tcl``). This moved 923 cells
  after global placement and 3,501 after repair in the last run.

Legalization then took 78 s.

Paths that sign-off never times
-------------------------------

Setup repair after placement began at::

    0* | ... | -1027.395 | -20354.1 | -190897.6 | 1467 | u_channel0/test_mode

``test_mode`` and ``scan_en`` reach every partition and clock gate across the die, and the flow's SDC
leaves them free so that the shift paths get hold repair. Both are held by case analysis in the two
modes that sign-off times, so their own setup paths are never timed there. The flow's SDC now takes
their setup paths out of repair with a written reason.

Router logic pulled down the spine
----------------------------------

The router's registers stayed in their region, but its decode logic did not::

    u_router.header_q[27]$_DFFE_PP_/QN ...        121.9
    wire17521/Y (BUFx12f_ASAP7_75t_R)  ... four wire buffers of 85 ps each
    wire17349/Y (BUFx16f_ASAP7_75t_R)  ... three more of 125 ps
    u_router.g_link[4].u_rsp_buffer.skid_data_q[12]$_DFFE_PP_/D      -530.7 slack

Regions now hold the combinational logic in front of their registers, eight levels deep, and the
router's region is made first so that logic between the router and a station goes with the router.
A cell that reads a port joins no region.

Power grid
----------

The floorplan check found the core grid's M6 straps running through the partitions' free bands (see
``top_checks_01.rst``), and ``check_power_grid`` found the lowest VSS rail unconnected::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.540um, 0.531um) - (259.416um, 0.549um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The DFI ports on M5 along the south edge took the rail's vias. The core now starts 1.08 um above the
south edge and ends 1.24 um below the north edge, and both nets pass::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Figures before the last changes
-------------------------------

The last run of this set, with the regions holding only registers, gave at detailed placement
(slow corner, ideal clocks, placement parasitics, 5% derates and 28 ps of uncertainty)::

    slow  setup WNS   -711.4 ps  TNS   -1005984.5 ps
    fast  hold  WNS     -6.4 ps  TNS      -2970.1 ps

=====================================  ==========  ======================
Violating endpoints by path            count       worst slack (ps)
=====================================  ==========  ======================
``rst_n`` port to handshake registers  157         -711.5
router to router                       2245        -530.7
router to station 1                    64          -471.4
station 0 to station 1                 70          -312.2
top to partition (reset)               6           -646.8
partition ``scan_out`` to ports        48          -440.4
ports ``scan_in`` to partitions        16          -138.7
=====================================  ==========  ======================

Setup repair was stopped after 15 minutes without a finished iteration, and now works on the worst
tenth of the violating endpoints (``TNS_END_PERCENT = 10``).
