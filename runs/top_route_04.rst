Top route 04: the partitions' trunk balanced on mid-way arrivals
================================================================

This run took the placement of ``runs/top_route_03.rst`` through the clock tree and the global route
again, at 4 threads, with one change to ``flow/dgb_top/partition_clock.tcl`` that is not in the
repository: ``dgb_clock::arrival`` took a pin's clock arrival midway between its earliest and latest,
as the registers' mean is taken, where the committed flow takes the latest alone. The global route of
this tree stopped in its incremental route (below), so the change was not kept. Detailed routing of ``top_route_03`` was stopped for it in its
second iteration, at 30% with 14,285 violations, 2 h 40 min after it started, since it could not end
within the session.

Clock tree
----------

The balance now stops each partition pin within one pad buffer below its target::

    [INFO FLW-0923] u_channel0 clock pin at 518.2 ps, target 536.5 ps (slow)
    [INFO FLW-0923] u_channel4 clock pin at 532.7 ps, target 536.5 ps (slow)
    [INFO FLW-0923] u_channel7 clock pin at 528.9 ps, target 536.5 ps (slow)
    [INFO FLW-0923] u_channel0 clock pin at 329.9 ps, target 343.1 ps (fast)
    [INFO FLW-0923] u_channel7 clock pin at 358.3 ps, target 343.1 ps (fast)

and the registers' mean fell from 754.5 to 741.2 ps at SS. The hold repair after the tree took 114 s
against 215 s in ``top_route_03``, and the top has 70,601 cells after it against 71,239.

Flat timing on this tree's database (``scripts/flat_timing.sh --top`` on ``4_cts.odb``, parasitics
estimated, clock wires on M5), slow corner::

    FLAT func slow level mean: top 738.2 ps over 13369 registers
    FLAT func slow level skew u_channel0: slack -4.5 ps, its 6329 registers -51.5 ps from the top's mean
    FLAT func slow level skew u_channel1: slack -5.2 ps, its 6329 registers -52.2 ps from the top's mean
    FLAT func slow level skew u_channel2: slack 10.6 ps, its 6329 registers -36.4 ps from the top's mean
    FLAT func slow level skew u_channel4: slack 15.1 ps, its 6329 registers -31.9 ps from the top's mean
    FLAT func slow level skew u_channel7: slack 15.9 ps, its 6329 registers -31.1 ps from the top's mean

against -68 to -74 ps on ``top_route_03``'s global route database. Six partitions are now within the
47 ps limit. Pair 0 is 18 ps further off, since its pins stop a whole pad buffer short, and all eight
keep about 30 ps that the balance does not see: the partition's tree takes 195 ps (late) from pin to
registers in the flat run against the view's 204.7 ps, and the pins' arrival in the flat run differs
from the tree step's own.

The PHY lanes pay for it. With the partitions' registers later, the worst hold endpoint after the tree is
a PHY lane input, ``u_channel6/phy_rddata[119]`` at -49.5 ps at FF, and lane nets take no buffer at
the top. Port budgets count from the top's mean clock arrival, 741 ps at SS, and OpenSTA credits no
common path between the port's reference register and the partition's, so a lane input pays 5%
variation on both. The partition was signed off against its own clock's mean, about 200 ps, and its
PHY inputs keep only the hold margin of that.

Global route
------------

The first global route of this tree reached zero overflow, but the incremental route after repair
stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (379, 1240) usage=65533 limit=3300

A usage of 65533 is -3 in the router's 16-bit counter, at x = 216 um, y = 707 um. A second try took the
tree's non-default rule (double spacing) off the 76 clock nets that had one before the route, as had
cured a heap underflow on a clock net elsewhere. It reached zero overflow again and stopped at the same
edge after the repair, so that change was not kept either. What stands at that edge was not looked into.

Fast corner
-----------

The same flat run at FF, on this tree's database::

    FLAT func fast hold worst: slack -96.7 ps from u_channel4/...g_delay[3].data_q[159]$_DFF_P_/QN to scan_out_q[39]$_DFF_P_/D
    FLAT func fast hold inside: slack 0.1 ps
    FLAT func fast hold failing endpoints 4079
    FLAT func fast level mean: top 474.5 ps over 13369 registers
    FLAT func fast level skew u_channel0: slack -1.7 ps, its 6329 registers -48.7 ps from the top's mean
    FLAT func fast level skew u_channel4: slack 16.9 ps, its 6329 registers -30.1 ps from the top's mean
    FLAT shift fast hold worst: slack -75.5 ps from phy_train_status[52] to g_spine[6].u_station1/train_status[4]$_DFF_P_/D

The worst hold path crosses from a partition's last scan flop to a chain end register at the north end
in the functional mode, through the flop's output that the mode never uses for scan. These figures are
before the global route and its repair, on estimated parasitics.

What follows
------------

- Balance on mid-way arrivals, with the offset that the flat run measures (about 30 ps) taken into the
  partitions' targets, once the incremental route's stop at x = 216 um, y = 707 um is understood.
- The PHY lane inputs' hold at the top needs margin inside the partition: its PHY input budgets should
  carry the top's variation on the mean arrival, since the top cannot buffer those nets.
