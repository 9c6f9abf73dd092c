Top placement 01: first placements of dgb_top
==============================================

These runs took the top from synthesis through global placement and design repair for the first
time. They used the scratch abstract of ``dgb_channel`` (82.08 x 164.16 um, the partition's pins on
M4 and supply pins on M6, the six free M6 bands of the partition plan, a setup of 45 ps and a
clock-to-output of 290 ps at the slow corner), so every slack below is an estimate that rests on that
abstract and not on the partition's own views.

Timing-driven global placement stalled
---------------------------------------

The first attempt ran on a stand-in netlist with the ports and stations of the top, made while the
RTL was not yet readable. Timing-driven global placement reached its first timing iteration and
then stayed in the resizer's virtual repair of the long spine nets::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 144, overflow: 0.634, keep resizer changes at: 1, HPWL: 1901231162
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     44536

It made no progress in 25 minutes of CPU, so we stopped it. Placement of the top is dominated by the
regions of the stations and by the ports, so global placement now runs without the timing mode
(``GPL_TIMING_DRIVEN = 0``) and timing is repaired after it.

First placement with the RTL
----------------------------

The RTL synthesised to 39,084 cells (13,154 flip-flops, 10,349 inverters behind the flip-flops' QN
outputs, 32 clock gates and the eight partitions). Global placement took 6 min 45 s, and repair of
slew and capacitance inserted 13,565 buffers in 4,807 nets in 181 s. The stock report that follows
each stage then ran for over 25 minutes, so we stopped the run there and turned those reports off
(``SKIP_REPORT_METRICS = 1``). The report that it had written showed two faults::

    resizer report_wns
    wns max -1389.86
    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by core_clk)
         8  159.92   83.50   65.33  538.51 ^ input5125/Y (BUFx8_ASAP7_75t_R)
                   3527.08 1177.49 1716.00 ^ u_channel0/test_mode (dgb_channel)

    Startpoint: u_router.header_q[27]$_DFFE_PP_
    Endpoint: u_router.g_link[14].u_req_buffer.out_data[27]$_DFFE_PP_
            1336.33   data arrival time
            -442.58   slack (VIOLATED)

The first is a fault of the scratch abstract: it marked the partition ``dont_touch``, so the resizer
left the eight-way ``test_mode`` net unbuffered, and its check tables were extrapolated far beyond
their range. The abstract no longer carries the attribute. The second is a fault of the floorplan.
The router's sixteen link buffers were pulled toward the stations that they feed, up to 500 um from
the request decode, so a path inside the router crossed half the die. The router's registers now sit
in a region at the north end of the spine, beside the ``cfg_`` ports, and the long wire is the link
from the router's buffer to the station's, which has a whole cycle.

=====================================  ===============  ======================
Figure                                 first placement  next run
=====================================  ===============  ======================
Global placement mode                  timing-driven    wire length and regions
Router                                 unconstrained    40 um region at north
Setup WNS after repair of slew (ps)    -1389.9          see top_place_02
Reg-to-reg WNS after repair (ps)       -442.6           see top_place_02
=====================================  ===============  ======================

Nothing here was checked after routing, and hold was not repaired.
