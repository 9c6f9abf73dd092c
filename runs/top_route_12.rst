Top route 12: spine buses by resistance at global route, hold margin of 25 ps there
==================================================================================

This run rebuilds both levels from an empty build folder on commit ``6514ec2``. Against
``runs/top_route_11.rst`` the top's flow changes in its global-route step only:

- Setup (the spine read data, -130.2 ps in sign-off). ``global_route`` assigns layers by resistance for the
  20% of nets with the worst slack (``-resistance_aware -critical_nets_percentage 20``,
  ``TOP_GRT_CRITICAL_PERCENT``), so that the long spine buses take M7 (0.0125 kohm/um) ahead of M3
  (0.0363) and M5 (0.0193).
- Hold (sideband inputs at FF, -11.0 ps in sign-off; -6.8 ps across the boundary in flat timing). The hold
  repair on global-route parasitics keeps a margin of 25 ps, in place of 10 ps.

The RTL, constraints and every other stage are those of route 11.

Partition
---------

``make channel-views`` rebuilt the partition from synthesis to its views in 1 h 58 min (21:43 to 23:41,
8 threads). ``make channel-signoff SIGNOFF_FLAGS="--record -j 3"`` then gave::

    SIGNOFF PASS dgb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the same 18 figures as the committed ``runs/signoff.csv`` (no change in the file), so
the rebuild repeats ``runs/channel_route_04.rst`` exactly.

Layer values against extraction
-------------------------------

Route 11 left open whether the flow's layer values (the platform's ``setRC.tcl``) or the route itself made
the spine wires slower than estimated. On the routed partition of this run (``base/6_final.odb`` with its
``6_final.spef``), a least-squares fit of each signal net's extracted wire capacitance to its routed length
by layer (6,814 nets over 5 um) gives::

    M2 0.167 fF/um (setRC 0.185)   M3 0.159 (0.154)   M4 0.168 (0.189)   M5 0.131 (0.172)   M6 0.157 (0.176)
    extracted over estimated, all 6,814 nets: 0.95; 971 nets over 40 um: 0.94 (10th to 90th percentile 0.81 to 1.07)

The layer values hold on this layout, so they stay. The 1.6 times higher loads of route 11's repeaters
therefore point at the routed wires being longer or on slower layers than the estimate took, not at the
values. This fit was made on the partition only; the top's extraction was not fitted.

Global route
------------

``make top-grt`` on 4 threads from 23:40. Synthesis, placement and the tree repeat route 11 to the
picosecond (placed -27.8 ps setup at SS and -46.9 ps hold at FF; tree -90.9 and +4.8 ps).

To judge the change on the same tree database, a probe ran the global route of route 11's flow (no
resistance-aware assignment) beside the run, then timed it on the route's parasitics before any repair:

==========================  ====================  ====================
                            route 11's flow       this run
==========================  ====================  ====================
setup before repair, SS     -163.5 ps             -86.1 ps
route run time              21 min 13 s           1 h 26 min 18 s
overflow                    0                     0
M3 / M5 / M7 use            50.5 / 47.4 / 17.0%   49.0 / 40.9 / 22.2%
total wire                  (not read)            2,950,453 um
==========================  ====================  ====================

The probe's figures equal route 11's own, so the difference is the assignment. After slew repair (815
violations: 303 cells resized, 253 buffers) the setup repair ended at +2.0 ps at SS on global-route
parasitics (route 11: -37.7 ps). Most of the extra run time went into the router's 3D maze stage after
the 20th overflow iteration, where the route stayed for about an hour with no output.

The hold repair with 25 ps of margin started on 2,003 endpoints and inserted 2,147 hold buffers. After
the incremental route the step's own timing, and ``build/dgb_top/grt_timing.rpt``, read::

    slow  setup WNS    -76.3 ps  TNS       -114.2 ps
    fast  hold  WNS     24.0 ps  TNS          0.0 ps
    slow  setup port to register            4 endpoints, worst    -76.3 ps
    slew violations 22, capacitance violations 0

Route 11 read -37.7 ps (62 endpoints) and +9.6 ps here. Every setup miss left is a port input, and no
register-to-register path misses on the estimate. The worst three are sideband inputs
(``phy_sb_rx_data[22]`` into the skid buffer of ``g_spine[0].u_station1``, -76.3 ps and -18.3 ps;
``phy_sb_rx_data[221]``, -14.7 ps): a hold buffer (``hold53467``, ``BUFx2``) stands at the port end and
drives the wire across the partition, 43.3 fF, with 354 ps of slew and 137.9 ps of delay. The fourth is
``rst_n`` into station 0 at -5.0 ps. The hold repair thus put its delay at the end of the path that has
no setup room; the padding belongs at the register end.

Share of global-route guide length by layer, nets whose guides span over 60 um vertically
(``route.guide``)::

    route 11's flow (probe, before repair):  M3 28.0%, M5 35.0%, M7 19.6% of 2,114,299 um (22,285 nets)
    this run, after repair:                  M3 27.6%, M5 31.4%, M7 26.1% of 2,053,933 um (22,220 nets)

The detailed route (``make top-final``, 14 threads) started at 03:22; its result is not in this record.

Not run
-------

The top's sign-off, flat timing, the scan flush and the four-state simulation on this layout, and the
detailed route's result.
