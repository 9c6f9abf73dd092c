# Mundilfari-DGB

Mundilfari-DGB is the data gearbox of a GDDR6 PHY subsystem. It sits between the memory
controller and eight x16 PHY hard macros and moves one 32-byte burst per cycle per channel in
each direction at 1.0625 GHz, 272 GB/s each way. On the write side it transposes DFI phases into
PHY lane words with a programmable write-latency shift, DC bus inversion and CRC-8 per byte lane,
keeps the last 64 bursts of each channel in four retry RAMs, and replays a burst go-back-N when
the DRAM's write EDC disagrees. On the read side it aligns the lanes, checks the read CRC, decodes
the inversion and brings all eight channels to one read latency. The design has two levels in
ASAP7: the channel partition `dgb_channel`, hardened once and placed eight times around a spine,
and the top `dgb_top` with the spine stations, the configuration router and the reset
distribution.

<img src="runs/img/dgb_channel_route.png" width="140" alt="routed dgb_channel partition">

The routed partition (run `channel_route_02`, before its timing ECO): the four retry RAMs in their
column near the spine edge, the M6 straps between the bands kept free for the top.

## Targets and results

Figures come from the runs named. The delivered design is the top of route 13 after its timing ECO on the
routed database (`runs/top_route_13.rst`, `runs/top_eco_02.rst`; RTL of `b55b029`, flow of `42701e2`) with
the partition of its late ECO in all eight places (`runs/channel_eco_03.rst`; the frozen RTL of `2e07a34` and
the patches in `eco/` as of `3bac783`). Where a row also gives the frozen partition or the top before its ECO,
it says so. A row that names an earlier run gives a stage that the delivered layout passed through without a
new measurement, or a figure that later runs did not change. The partition and its late ECO are signed off
(`SIGNOFF PASS`). The top and the top with the ECO'd partition stay open on the items listed under Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition setup at SS, extracted, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +7.5 ps with the PHY-edge budget of 534 ps; frozen partition +30.2 ps | `runs/channel_eco_03.rst`, `runs/channel_route_04.rst` |
| Partition hold at FF, 10 ps uncertainty | slack >= 0 | +5.2 ps alone and +5.2 ps inside the partitions in flat timing; frozen partition +2.6 ps alone and +4.1 ps in flat timing | `runs/channel_eco_03.rst`, `runs/top_eco_02.rst` |
| Partition outline | die at most 12,530 um2 | 79.164 x 158.22 um, 12,525 um2 (sign-off's goals item) | `runs/channel_eco_03.rst` |
| Top setup at SS after placement, on the partition's views | within 5%, -47 ps | -27.8 ps on the 310.112 x 734.56 um floorplan | `runs/top_route_13.rst` |
| Top timing after the clock tree, placement parasitics | slack >= 0 | setup -90.9 ps at SS (a shift path that the flow's SDC times at the core period), hold +4.8 ps at FF | `runs/top_route_13.rst` |
| Top timing at global route, estimated parasitics | slack >= 0 | after all repair setup +11.1 ps at SS and hold +14.0 ps at FF, with the setup margin of 30 ps and the hold buffers moved beside their loads; before repair -86.7 ps | `runs/top_route_13.rst` |
| Top clock, registers' arrival | one edge for all registers | port register skew against the mean 27.6, 17.8 and 19.6 ps at SS, TT and FF in sign-off (limit 47.05 ps); the block's insertion from `clk` is given in `doc/integration.rst`, *Clock* | `runs/top_eco_02.rst` |
| Top outline | die at most 229,200 um2 | 310.112 x 734.56 um, 227,796 um2, with a 3.456 um port strip at each PHY edge | `runs/top_route_09.rst` |
| Top routing | M2 to M7, no violation in sign-off's routing and drc | sign-off's routing and drc fail on 10 markers (5 M3 corner spacing, 5 M4 spacing and end-of-line) between 5 nets of the timing ECO's held route and their neighbours; lvs passes; global route without overflow | `runs/top_eco_02.rst`, `runs/top_route_13.rst` |
| Flat timing across both levels | slack >= 0, level skew within 47 ps | setup at SS +29.4 ps at the top, +69.3 ps across the boundary, +15.2 ps inside; hold at SS +35.6, +30.8 and +26.0 ps; hold at FF +5.5, +6.9 and +5.2 ps; shift mode met; level skew -11.6 to +7.8 ps at SS, -8.9 to -6.2 ps at FF. Frozen levels: setup +30.1 ps at the top, hold at FF +5.0 ps at the top | `runs/top_eco_02.rst` |
| Top timing, extracted, sign-off items | slack >= 0, clocks and slew in limits | in sign-off of the top and of the top with the ECO'd partition: setup +29.9 ps at SS, hold +38.3, +20.0 and +9.1 ps at SS, TT and FF, shift mode met, no slew or capacitance miss | `runs/top_eco_02.rst` |
| Scan shift through every chain | all 72 top chains | 72 chains, 64,049 flip-flops with the ECO'd partition (63,985 frozen), on the routed databases; four-state reset simulation passes at both levels | `make top-eco-scan-flush`, `make top-scan-flush`, `scripts/xcheck.sh`, `runs/top_eco_02.rst` |
| Write bandwidth, eight channels | >= 272 GB/s | 272.05 GB/s | bench `+test=workload` |
| Read bandwidth, eight channels | >= 272 GB/s | 272.05 GB/s | bench `+test=workload` |
| Retry loop, EDC at the partition pin to the first replayed burst | <= 8 cycles | 7 at every shift and slip run | bench `+test=retry` |
| Read latency, earliest channel, minus FIFO depth | <= 9 cycles | 10 - 2 = 8 | bench `+test=align` |
| Partition cells at synthesis | 31,000 planned, 62,000 ceiling (corrected after the first full-size synthesis, `runs/channel_synth_02.rst`) | 30,864 with the late ECO's patches; 30,779 frozen (FIFO depth 2) | `runs/channel_eco_03.rst`, `runs/channel_synth_02.rst` |
| Top cells at synthesis | 41,000 planned, 82,000 ceiling (corrected after the first full-size synthesis, 40,447 cells in sign-off's size item, `runs/signoff.csv`) | 40,559 and the eight partitions | `runs/top_eco_02.rst` |
| Partition utilization | 46% placed | 44.1% of the free rows placed; 52.0% final with the late ECO (51.6% frozen) | `make targets`, `make eco-targets`, `runs/top_eco_02.rst` |
| Top utilization | none; reported | 11.0% of the rows outside the partitions placed (72,049 cells), 13.2% final (94,785 cells) | `make targets`, `runs/top_eco_02.rst` |
| SLVT share | <= 28% of cells | partition 6.8% placed, 5.9% final with the late ECO; top 0% placed and final | `make targets`, `make eco-targets`, `runs/top_eco_02.rst` |
| Partition routing | M1 to M6, one third of M6 kept free, DRC clean | sign-off's routing, drc and lvs pass | `runs/channel_eco_03.rst` |
| Channels between partitions | <= 10 um | 5.988 to 6.036 um between the pairs (`make top-check-floorplan`) | `runs/top_route_13.rst` |
| Static IR drop | 1% partition, 2% top | partition 0.82% VDD, 0.99% VSS in sign-off; top 1.74% VDD, 1.15% VSS with each partition's current along its supply pins (`make top-eco-ir`; 1.73% and 1.14% with the frozen partition, `make top-ir`), 4.77% and 4.54% in sign-off, which feeds it at one point a strap | `runs/channel_eco_03.rst`, `runs/top_eco_02.rst` |
| Partition clock slew at TT | <= 60 ps | 35.0 ps, with every leaf over 60 um split by the frozen partition's timing ECO | `runs/channel_eco_03.rst` |
| Coverage over all runs | 90% lines and branches | partition with the late ECO 98.3% lines, 95.6% branches (frozen 98.2% and 95.4%); top 98.3% lines, 95.0% branches | `runs/channel_eco_03.rst`, `runs/channel_route_03.rst`, `signoff run --only ...,coverage` on the frozen RTL |
| Retry protocol model | no error | 5 configurations pass | `make model`, `doc/retry_model.rst` |

The partition is 30,779 cells at synthesis against the estimate of 22,000, with the alignment
FIFO depth at 2, the smallest accepted depth, and 30,864 with the late ECO. The top is 40,559 cells
against 14,000. Of the 40,439 cells of `runs/top_place_04.rst`, on the RTL before `b55b029`, 13,368 were
flip-flops of the spine stations, the router's link buffers and the chain ends; the delivered netlist's
count was not broken down. In the first count (39,084, `runs/top_place_01.rst`), 10,349 cells were the
inverters behind the flops' inverted outputs. Both levels remain under the sign-off size check of 1.5
times their locked ceilings.

## RTL freeze

The RTL of both levels is frozen at commit `2e07a34` (the files under `rtl/` and `macros/`
as of that commit; the partition's RTL last changed in `a82bfda`). From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit. The top's RTL has
changed once since then, in commit `b55b029`: the station before each data clock gate registers the
OR of the gate's enable bits beside the bits themselves, so that the spine wire ends on the gate's
enable. Its reason is `runs/top_route_10.rst`, where the gate enables of channels 6 and 7 missed
setup by up to 67.3 ps at SS behind 600 um of wire and an OR4. The partition's RTL is unchanged, and
its late ECO is a patch in `eco/`. Areas at freeze:

| Level | Die | Core |
|---|---|---|
| `dgb_channel` | 79.164 x 158.22 um, 12,525 um² | 77.004 x 156.06 um, 12,017 um² |
| `dgb_top` | 303.2 x 734.56 um, 222,719 um² | 302.076 x 732.24 um, 221,192 um² |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Retry protocol model-checked in Murphi before its RTL (`make model`).
- RTL of both levels at full size, frozen at `2e07a34`, with coverage at both levels in CI. The
  self-checking testbench passes all nine runs at both levels on the frozen RTL (`signoff run ...
  --only lock,design,bench`) and all eleven on the delivered RTL (`make eco-bench`).
- Late ECO function (`eco/`, `make eco-bench`, `make eco-cases`), its models and review.
- Partition: the delivered partition of the late ECO (`make channel-late-eco`, `runs/channel_eco_03.rst`)
  gives `SIGNOFF PASS dgb_channel_eco` (29 passed, among them drc, lvs, routing, ir, slack, clocks, frozen,
  equiv, gatesim, bench and mutants), with setup +7.5 ps at SS and hold +5.2 ps at FF. The frozen partition
  under it gives `SIGNOFF PASS dgb_channel` (29 passed, `runs/top_route_13.rst`). Its timing views are
  written one corner a session.
- Top layout (`runs/top_route_13.rst`, `runs/top_eco_02.rst`): placed on the partition's views within 5% of
  the period, with station 0 of each channel in a lane of the spine's width in the DFI band, and the
  floorplan check passing in full. The partition's abstract is closed below M6 but for its pin edges, and
  the top's M6 wires over the partitions keep to the reserved bands. The repair after global routing runs
  without buffer removal and gate cloning, which stopped the incremental route with GRT-0228
  (`runs/top_route_08.rst`). The global route ends without overflow, and the timing ECO on the routed
  database (`make top-final`, `TOP_TIMING_ECO=1` by default) turned 1,146 RVT cells on the
  station-to-station paths below 30 ps of setup into their LVT twins, made 25 slew drivers LVT or
  stronger, and routed the 18 nets of its 8 resized cells and of the full route's two shorts with every
  other wire held (`flow/dgb_top/held_route.py`).
- Top clock distribution from the floorplan: `clk` on the west edge at mid-height, a `BUFx24` trunk with a
  tap at each station group, separate local trees for the clock gates, the partitions' pins fed early by
  their insertion delay. The insertion at each corner is in `doc/integration.rst`, *Clock*. A strip of rows
  at each PHY edge holds a buffer for each of the 5,000 PHY lane ports; `rst_n` has a designed buffer tree
  in the DFI band. The PHY strips' supply has a wide M5 pair each.
- Sign-off of the top and of the top with the ECO'd partition relinked onto it (`runs/top_eco_02.rst`): 26
  and 25 groups pass, among them slack (setup +29.9 ps at SS, hold +9.1 ps at FF), electrical, lvs, clocks
  and, on the ECO'd top, frozen.
- Own checks on both tops (`runs/top_eco_02.rst`): scan flush through all 72 chains (63,985 flip-flops;
  64,049 with the ECO'd partition), M6 bands, cell and Vt targets, own IR check (1.73%/1.14% and
  1.74%/1.15%), four-state simulation, and flat timing of both the frozen and the ECO'd levels in both
  modes, setup at SS and hold at SS and FF.
- Hand-off from the ECO'd databases (`make handoff-eco`, `make handoff-eco-report`), with the clock figures
  of `doc/integration.rst` read from it.

Open (each in `signoff/pending` with its figure):
- routing and drc of both tops: 10 markers (5 M3 corner spacing, 5 M4 spacing and end-of-line) between 5 of
  the timing ECO's routed nets and held neighbours. The held route's router does not apply those rules
  against the special wiring that holds the other nets. `make top-route-check` runs sign-off's checker on the
  ECO's nets and fails on them. Widening rounds and bloated held wires were tried and did not converge
  (`runs/top_eco_02.rst`). The held route now runs in rounds of route and check, in which each marker
  becomes a routing obstruction or, beside a port, brings its neighbour into the route. On the flow's gcd
  example it cleared such a marker in its second round (`runs/held_route_gcd_01.rst`). It has not yet run on
  the top, so `make top-final` no longer rebuilds the recorded final database byte for byte.
- Top IR drop in sign-off: 4.76% and 4.52% (4.77% and 4.54% with the ECO'd partition) against 2%, open as a
  tool item. It was tried again with signoff 1.6d on both tops, and once more on the top alone with
  `--only ir`, with the same figures (`runs/top_eco_02.rst`). `make top-ir` and `make top-eco-ir` stand in.
- Release 1.0 waits for the items above.

## Known weaknesses

- The held route of the top's timing ECO (`flow/dgb_top/held_route.py`) routes against the other nets as
  special wiring, and its router does not apply corner, end-of-line and some spacing rules against those
  shapes: it reported 0 violations where sign-off's routing check found 10 (`runs/top_eco_02.rst`). The
  rounds of route and check work around this, and how many rounds the top needs is not known. Its
  global route has no timing, so the 18 nets moved from mostly M5 to M7 to mostly M2 to M4; the flow's and
  sign-off's timing of the result include that.
- The held route's copy step relies on `dbWire.append`. In `make held-route-cases` it gave the same shapes
  even into a database whose block vias had other ids or lacked the wire's via. So the copy comparison's
  bad input is a copy step, put in by the test, that draws a segment 1 um short, not a fault that the
  append was seen to make.
- Of the nine mutants of the partition that survived the bench, six are now caught by directed
  checks (read-latency sweep, `test_mode` held during traffic, a read enable at the start of the
  datapath reset's read wait, a PHY burst right after `rst_n`). Two (the FIFO's held-entry count
  and the register block's response-ready register) change nothing visible at the ports. One
  survives: the register block's response valid held at 1 during `rst_n` only lets a channel take
  its next request a cycle sooner, which the specification leaves free. Sign-off's own mutation
  run since then caught all of its sampled mutants and 85% of the control mutants
  (`runs/channel_route_03.rst`).
- Sign-off's mutation run on the top (`runs/top_route_08.rst`) left one survivor: the reset value of
  `in_ready_q` in the request skid buffer of the router's link 8 (`rtl/dgb_skid_buffer.sv:33`) stuck at
  1. By reading the RTL, not by a test or proof: the buffer raises that ready anyway in the first cycle
  after its reset, and the router cannot offer a request to a link before `cfg_req_ready` rises in
  cycle `r + 2`, so no port can show the change. No test was added for it.
- The router's copy of `TRAIN_CTRL` written one cycle late cannot be seen at the ports, since the
  earliest read behind a write comes four cycles after its data word.
- The flow SDCs' exceptions on `scan_en` and `test_mode` (two cycles in the partition, ten at the top)
  rest on the tester's rule that one 100 MHz cycle passes without a clock pulse after either changes,
  which the scan flush testbench asserts. No timing check ties the routed `scan_en` wire to those
  10 ns. It was measured once, on `runs/top_route_08.rst`, where the wire reached its last register
  7.2 ns after the port.
- The stall at 46 unchecked bursts is never the deciding reason under traffic that keeps the
  honour window, so no bench run shows it alone. The bench checks the bound it protects (no kept
  or unchecked slot is ever overwritten) instead.
- A datapath reset started during a replay loses the bursts that the replay has not yet sent. The
  specification says so and asks software to reset an idle channel.
- A datapath reset at the reset value of `DRAIN` (16) wipes EDC checks still due. With `EDC_LAT` 16
  and `WR_SHIFT` 48 or more, up to 18 of the last bursts sent are never checked. The specification
  asks software to set `DRAIN` to at least `EDC_LAT + 15 + WR_SHIFT[5:4]` first. The count comes from
  the pipeline tables, not from a bench run.
- The partition's configuration link moves at most one word every second cycle, because both of
  its ends are registered at the partition pins.
- A word that moves on the `cfg_` or sideband links at either of the first two edges of `rst_n` is
  lost without a response, since the router's reset is registered twice.
- The partition keeps a hold margin of 10 ps; 15 ps ran its hold repair out of buffers. Its worst hold
  slack at FF is +5.2 ps alone and +5.2 ps inside the partitions in flat timing (`runs/channel_eco_03.rst`,
  `runs/top_eco_02.rst`).
- The top has 21,156 hold buffers (`make top-cells`, `runs/top_eco_02.rst`), mostly on port inputs and on
  the boundary paths that the early derate of the partition's arcs shows.
- The clock's pads are balanced on placement parasitics only; rebalancing them inside the incremental
  route stopped with EST-0104 (`runs/top_route_09.rst`). On the delivered layouts flat timing finds the
  partitions' registers -11.6 to +7.8 ps from the top's mean at SS and -8.9 to -6.2 ps at FF
  (`runs/top_eco_02.rst`).
- With `CTRL.EDC_CHECK_EN` at 0, the testbench's reference model counts a burst as passed when it is
  sent, where the design counts it `EDC_LAT` cycles later, when its check would have been decided
  (`doc/interface.rst`). The bench still passes, because its stall check allows a window, but the
  model's count of unchecked bursts runs low while checks are off. This was found by reading
  `tb/dgb_ref_pkg.sv` against the RTL and has not been mended.
- The testbench's configuration and link checks start at cycle 2, since the specification leaves the
  link outputs free until the cycle after `rst_n` is first sampled low.
- CI runs the top's function checks alongside the partition's steps. In a fresh clone of `72aa66f`
  held to four cores on the shared machine, `make test` took 723 s this way against 1,034 s with every
  step in turn. The top's function checks (mutants most of it) took 479 s alone and 622 s alongside,
  the partition's flow through global placement 274 s alone and 356 s alongside. The test command now
  has eleven steps; on `aedc9be` a fresh clone (`.ci/run`, empty `HOME`) passed all eleven in 2,248 s,
  beside a rebuild of both levels on the same machine, and on `99937bf` the ten steps of then took 1,241 s.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS`
is signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package,
for `make model` only).

One `signoff` item is open against the command itself: its IR analysis of the top feeds each
partition's whole current into one point of each of the partition's M6 supply straps, and so counts a
concentrated drop along the partition's own strap against the top's share (`runs/top_route_06.rst`).
Until that changes, `make top-ir` stands in for it: the same kind of analysis with the partition's
supply pins cut into 1 um pieces, which fails above the top's 2%.

## Use

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench,coverage` on the partition, the partition flow through global placement with its floorplan check, and
`signoff run --early` on both levels, the M6 band check's two cases, and the testbench on the delivered
RTL at both levels with its failing cases (`make eco-bench`, `make eco-cases`). It prints a count of
passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make model` | checks the Murphi models of the write retry (about ten minutes) |
| `make bench` | runs the testbench through `signoff` at both levels |
| `make channel-place`, `make channel-grt`, `make channel-finish` | partition flow to placement, global route or GDS |
| `make channel-views` | the final partition's abstract, Liberty per corner and GDS for the top |
| `make channel-eco` | timing ECO on the routed partition, ahead of its views and sign-off |
| `make channel-signoff`, `make top-signoff` | the whole of `signoff` on one level |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | top flow to synthesis, placement, clock tree, global route, detailed route, or the timing ECO and GDS |
| `make top-image`, `make top-image-routed` | picture of the top's placement density, or of its routed wires |
| `make top-congestion` | global route of the placed top with one round of overflow removal, and its congestion report |
| `make top-scan-flush` | shift simulation through the top's 72 chains with the partition's netlist linked, with each chain's length (about 20 minutes); `make top-eco-scan-flush` on the top with the ECO'd partition |
| `make signoff` | both levels to GDS, `signoff` on each, and the four-state, scan flush, flat timing, size and IR checks, on the frozen design and on the ECO'd one |
| `make xcheck` | four-state reset simulation in Icarus at both levels (`scripts/xcheck.sh`); `make eco-xcheck` on the delivered RTL in `build/eco/src/rtl` |
| `scripts/scan_flush.sh` | shift simulation through every scan chain of a netlist |
| `scripts/flat_timing.sh` | flat timing of both levels in OpenSTA in both modes: setup at SS, hold at SS and FF, each at the top, across the boundary and inside the partitions, and the clock skew between the levels; `make flat-timing-cases` runs its written cases, each of which must fail the figures that it names |
| `make targets` | cell count, threshold voltage shares and utilization of each level's placed and final database; `make eco-targets` on the final databases of the ECO'd partition and of the top with it |
| `make top-cells` | the routed top's own cells by the flow step that made them, against its synthesized netlist |
| `make top-ir` | static IR drop of the routed top with each partition's current spread along its supply pins; `make top-eco-ir` on the top with the ECO'd partition's views and power |
| `make top-route-check` | sign-off's routing checker (`drt::check_drc`) on a box around each net that the top's timing ECO routed, in the final database; fails on any marker on those nets |
| `make held-route-cases` | the held route's two shape comparisons on good wires and on a bad input each (`tests/cases/held_route_bad_shapes.py`) |
| `make held-route-example` | the held route's rounds on four nets of the flow's gcd design, built on asap7 into `build/held_gcd` (about 5 minutes); fails unless the rounds end with no marker on those nets |
| `make handoff-eco`, `make handoff-eco-report` | hand-off views and their clock and pin reports from the delivered (ECO'd) databases |
| `make top-m6-bands` | the top's M6 wires over the partitions, in and outside the partition's reserved M6 bands, from sign-off's exported DEF; `make m6-bands-cases` runs its two written cases |

`make handoff` gathers or writes the views for chip integration into `build/handoff/dgb_channel/` and
`build/handoff/dgb_top/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist,
and one self-contained SDC for each of the modes `func` and `shift`. It fails if a source database is
missing or a view is missing, empty or names another design, and lists every view with its size, SHA-256
and source in `build/handoff/MANIFEST.txt`. The sources are make variables in `flow/handoff.mk`
(`HANDOFF_CHANNEL_DB`, `HANDOFF_TOP_DB`, `HANDOFF_TOP_SIGNOFF` and others); `make handoff-report` adds
the pin placement and port-register clock arrivals that `doc/integration.rst` quotes. `make handoff-eco`
and `make handoff-eco-report` do the same from the delivered databases: the partition of the late ECO and
the top with it, with each one's sign-off netlist and parasitics.

Build results go to `build/`, which each stage reruns when the content of its inputs changes.
`TOP_ROUTE_ITERATIONS` (default 64) sets the top's last detailed routing iteration; with a lower value,
as in `make top-final TOP_ROUTE_ITERATIONS=1`, the routed top goes to its GDS without antenna repair
or the timing ECO. By default (`TOP_TIMING_ECO=1`) a full route goes through the timing ECO on the routed
database, whose nets the held route routes in at most `TOP_HELD_ROUNDS` (default 6) rounds of route and
check (`flow/dgb_top/held_route.py`); `TOP_TIMING_ECO=0` takes the full route
to its GDS without it. `TOP_CORES` is part of every stage's stamp, so another value reruns the top from
synthesis, also through `make top-eco`, which builds the closed top first. Pass the same values to every target that reads the final database
(`make top-signoff`, `make signoff`, `make top-image-routed`, `make top-scan-flush`), or it routes or
runs the ECO again. Detailed routing of the top runs on 14 threads (`TOP_DETAIL_CORES`) and peaked at 48.9 GB
(`runs/top_route_13.rst`) on a machine with 47 GiB of memory and 24 GiB of swap; a machine with less needs
fewer threads.

## Late ECO: replay start and EDC check queue

The DRAM can attribute write EDC one burst late, so the ECO'd design starts a replay two bursts
before the oldest unchecked one, where the frozen release starts at it (`doc/interface.rst`, "Write EDC
check and replay"). `rtl/` and `tb/` stay frozen. `eco/replay_start_rtl.patch` changes the retry
controller alone: a register of the oldest unchecked slot and a two-bit count of the slots a replay may
go back over form the start slot, and a result of a re-sent earlier burst is told from the failing
burst's own by its slot, because the models showed that its pass must not count for the failing burst
(`doc/retry_model.rst`). `eco/replay_start_tb.patch` moves the reference model to the new rule and adds
the directed run `+test=eco`. The patched copy lives in `build/eco/src`.

The ECO also mends the EDC check queue (`eco/retry_queue_rtl.patch`). In the frozen release an entry's
valid bit stays set after the entry has been read, and the read pointer trails the write pointer by
`EDC_LAT`, so raising `EDC_LAT` on an idle channel moves the pointer back over checks already decided and
presents them again. The result is a false replay, or at `RETRY_LIMIT` 0 the retirement of a slot that was
never written, a replay of stale RAM contents and a stall that stays at 1. The ECO'd queue clears each
entry's valid bit as it is read. `eco/retry_queue_tb.patch` adds the run `+test=settings`, which changes
`EDC_LAT` (1 to 31 and back), `WR_SHIFT`, `RD_LAT` and the slips on idle channels at every offset from 0
to 35 or 39 cycles after the last check or read at the top ports, and requires that nothing happens.
`make eco-cases` runs it on the queue without the mend, where it must fail.

| Target | What it does |
|---|---|
| `make eco-source` | copies `rtl/`, `tb/` and `macros/` to `build/eco/src` and applies `eco/*.patch`; a hunk that needs an offset or fuzz fails it |
| `make eco-bench` | testbench on the patched copy at both levels (`signoff/dgb_*_eco_function.toml`, `designs/dgb_*_eco.json`) |
| `make eco-coverage`, `make eco-mutants` | sign-off's coverage or mutants on the patched partition |
| `make eco-cases` | the patched testbench on the frozen RTL and on the ECO with one rule broken again (`tests/cases/eco_bench_*.patch`); passes when every such run fails |

`make eco-bench` passes all eleven runs at both levels (`build/signoff/eco_bench_top`, `eco_bench_channel`),
with the retry loop at 7 cycles. `make eco-cases` fails the testbench on the frozen RTL and on each of
the five broken variants. The first-burst case starts at slot 0 in both releases, so only the variant
without the clamp fails it. On the patched partition, sign-off's coverage reaches 98.3% of lines and
95.6% of branches, with nothing missed in the retry controller, and its mutants are all caught in the
general draw and 17 of 20 in control logic, the three survivors named under the known weaknesses
(`build/signoff/eco_coverage_channel`, `eco_mutants_channel`). The slot compare now lies ahead of the
RAM's read enable in the decision stage, whose timing is judged in the physical ECO.

The physical ECO works on the signed-off partition database, whose pins, pin order, outline and
placement stay. The patched RTL is synthesized with the frozen settings, and the fan-in cones of the
registers that differ are copied into the routed database. Dead gates are swept, the new cells are
legalized with every other cell locked, and the changed nets are routed again, followed by a repair on
extracted parasitics.

| Target | What it does |
|---|---|
| `make channel-late-eco` | the stage above, into `build/dgb_channel_eco` |
| `make channel-eco-changes` | cells added, removed, resized and moved, and nets routed again, against the frozen database |
| `make channel-eco-signoff` | sign-off under `signoff/dgb_channel_eco.toml`, with a `[frozen]` table against the frozen database |
| `make channel-eco-views`, `make top-eco`, `make top-eco-signoff` | the ECO'd views, the closed top relinked onto them, and its sign-off under `signoff/dgb_top_eco.toml` |

On `runs/channel_eco_03.rst`, the delivered partition, the stage added 1,405 cells and removed 1,162
(`make channel-eco-changes`), and its sign-off gives `SIGNOFF PASS dgb_channel_eco`: 29 items pass, among
them frozen, slack (setup +7.5 ps at SS, hold +5.2 ps at FF), drc, lvs, equiv, bench and the retry-loop goal
(7 cycles).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `macros/` | simulation model of the retry RAM macro |
| `tb/` | reference model, outside models and the top-level testbench |
| `model/` | Murphi models of the retry protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `scripts/` | checks and flow procedures |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table and run records |
| `tests/` | inputs of the project's own checks |
