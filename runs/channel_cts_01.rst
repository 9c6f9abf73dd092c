Channel partition, clock tree and global route
==============================================

Placement met timing with margin (``channel_place_01.rst``), so the run went on
through the clock tree and global route with ``make channel-grt``. The first
tree cost a quarter of the cell area in hold buffers. The cause was skew
between branches of the tree, and the second run roughly halved it. Both runs
use the RTL and outline of ``channel_place_01.rst`` (FIFO depth 4, die 81 x
162 um).

First run
---------

The flow's stock tree builder put the four retry RAMs and the ten clock gates
on a macro tree of their own and the other registers on a second tree, and
the hold repair after the tree then had to pad thousands of scan paths::

    [INFO CTS-0011]  Clock net "clk" for macros has 18 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4168 sinks.
    [INFO RSZ-0046] Found 5783 endpoints with hold violations.
        final |  0 |  795 |  0 |  +15.1% | -70.569 | -3163.091 | u_wr_side.g_ram[3].u_ram.u_macro/wen_in

Between placement and the tree the netlist gained 12,766 ``BUFx2`` hold
buffers. Clock latency at the registers, with global-route parasitics and as
``report_clock_latency`` gives it (earliest early arrival against latest late
arrival, so with the clock path's 5% OCV), spread from 207.5 to 335.1 ps at
the slow corner (127.5 ps) and over 98.5 ps at the fast corner. The same tree built again on this placement, timed without the
repair margin, has 3,103 hold endpoints: 1,722 scan inputs, 1,183 data inputs
and 196 RAM pins. A chain in plain placement order runs from registers of one
gated branch into those of another, and every such step carried the branches'
skew. Both the flow's estimate of clock wires
(51 ohm/um, against 19 ohm/um on M5) and the separate macro tree made the
builder's balancing coarse.

Changes
-------

* ``pre_cts.tcl`` gives the tree builder M5's resistance and capacitance for
  clock wires (``set_wire_rc -clock -layer M5``), and takes the RAM clock pins
  off the net. ``post_cts.tcl`` hangs each RAM clock pin on the nearest leaf
  buffer of the ungated register tree, since the RAM's address comes from
  registers and its data goes to registers.
* ``scan_stitch.tcl`` groups the flops by the clock gate above them before it
  orders them in placement order, so that a shift path stays on one branch.
* The hold margin of the repair after the tree went from 15 to 10 ps, which
  still covers the 4 to 6 ps that flat timing adds inside a block.

A first version of the RAM hook picked the nearest leaf that drove any scan
flop, which put all four RAMs on gated branches. That would stop a RAM's clock
whenever the gate above it is closed, so the hook now traces each leaf back to
the clock port and takes only leaves with no clock gate on the way.

Figures
-------

Timing is the functional mode at the slow corner (setup) and the fast corner
(hold), with OCV and uncertainty; "tree" uses placement parasitics, "global
route" the global router's.

===========================================  ===============  ===============
Figure                                       First run        Second run
===========================================  ===============  ===============
Placed setup WNS                             +56.7 ps         +58.0 ps
Hold buffers added with the tree             12,766           6,230
Clock buffers                                405              417
Cells after the tree                         45,983           39,435
Cell area after the tree                     6,068 um²        5,565 um²
Utilization after the tree                   55.6%            51.6%
Clock skew at the registers, global route,   127.5 / 98.5 ps  97.6 / 73.7 ps
slow / fast
Setup WNS at global route                    +30.5 ps         +27.4 ps
Hold WNS at global route                     +12.8 ps         +6.9 ps
Global route overflow                        0                0
Wire length, global route                    287,074 um       275,298 um
SLVT share of cells at global route          5.1%             6.8%
===========================================  ===============  ===============

The repair after the tree still leaves the RAM's write enable 21 ps short of
its 50 ps hold requirement within the 10 ps margin (``RSZ-0064``). The
global route's repair then closed hold with +6.9 ps to spare.

Open
----

The tree still costs 6,230 hold buffers, 11% of the cell area. The run of
``channel_place_02.rst`` measured the late arrival at every register's clock
pin with global-route parasitics: at the slow corner all of them lie between
251 and 305 ps, and each clock gate's branch spans 11 to 32 ps. The larger
figures in the table come from the early and late derates on the clock path,
which the hold checks see too. Registers on port paths are thus within the
47 ps (5% of the period) of the mean arrival that sign-off allows, at the slow
corner. The fast corner, detailed routing, extraction and the whole sign-off
run have not been checked.
