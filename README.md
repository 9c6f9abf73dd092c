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

<img src="runs/img/dgb_channel_place.png" width="160" alt="placed dgb_channel partition">

The placed partition (run `channel_place_02`): flops orange, other logic grey, the four retry
RAMs blue in their column near the spine edge, the M6 bands kept for the top hatched.

## Targets and results

Figures come from the runs named. The RTL behind them is that of commit `a82bfda`, unchanged
since. The design is not signed off: no level has been routed in detail or run through the
whole of `signoff` yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps, slack >= 0 | partition +30.0 ps after global route (router parasitics) | `runs/channel_place_02.rst` |
| Hold at FF, 10 ps uncertainty | slack >= 0 | partition +8.1 ps after global route | `runs/channel_place_02.rst` |
| Write bandwidth, eight channels | >= 272 GB/s | 272.05 GB/s | bench `+test=workload` |
| Read bandwidth, eight channels | >= 272 GB/s | 272.05 GB/s | bench `+test=workload` |
| Retry loop, EDC at the partition pin to the first replayed burst | <= 8 cycles | 7 at every shift and slip run | bench `+test=retry` |
| Read latency, earliest channel, minus FIFO depth | <= 9 cycles | 10 - 2 = 8 | bench `+test=align` |
| Partition cells at synthesis | 22,000 planned, 44,000 ceiling | 30,779 (FIFO depth 2) | `runs/channel_synth_02.rst` |
| Top cells at synthesis | 14,000 planned, 28,000 ceiling | 39,084 | `runs/top_place_01.rst` |
| Partition utilization, placed | 46% | 46.1% | `runs/channel_place_02.rst` |
| SLVT share | <= 28% of cells | partition 6.8% placed | `runs/channel_place_02.rst` |
| Partition routing layers | M1 to M6, one third of M6 kept free | M1 to M6 at global route, 0 overflow | `runs/channel_place_02.rst` |
| Channels between partitions | <= 10 um | 6 um in the top floorplan | `runs/top_place_01.rst` |
| Static IR drop | 1% partition, 2% top | not run | |
| DRC, LVS, antennas | kit deck clean | not run | |
| Retry protocol model | no error | 5 configurations pass | `make model`, `doc/retry_model.rst` |

The partition is 30,779 cells at synthesis against the estimate of 22,000, after the alignment
FIFO depth was set to 2, the smallest accepted depth. The top is 39,084 cells against 14,000:
10,349 of them are inverters behind the flops' inverted outputs, and the spine stations and link
skid buffers hold 13,154 flops. Both levels remain under the sign-off size check of 1.5 times
their locked ceilings.

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Retry protocol model-checked in Murphi before its RTL (`make model`).
- RTL of both levels at full size; the self-checking testbench passes all nine runs at both
  levels (`signoff run ... --only lock,design,bench`).
- Partition floorplan, scan stitching and placement within timing; clock tree and global route
  with no overflow.

Open (listed in `signoff/pending` once a whole sign-off run exists):
- Detailed routing, extraction, GDS, DRC, LVS, IR drop and the whole `signoff run` at both levels.
- Top-level timing on the partition's own views and flat timing with extracted parasitics.
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the late ECO.

## Known weaknesses

- The flow's own SDC (`constraints/dgb_channel/flow.sdc`) carries a two-cycle multicycle path from
  `scan_en`, and the top's flow SDC takes the setup paths of `scan_en` and `test_mode` out of
  repair. Neither is read by `signoff`, whose modes hold both inputs by case analysis, but the
  multicycle has no proof or testbench assertion of its own.
- The stall at 46 unchecked bursts is never the deciding reason under traffic that keeps the
  honour window, so no bench run shows it alone. The bench checks the bound it protects (no kept
  or unchecked slot is ever overwritten) instead.
- A datapath reset started during a replay loses the bursts that the replay has not yet sent. The
  specification says so and asks software to reset an idle channel.
- The partition's configuration link moves at most one word every second cycle, because both of
  its ends are registered at the partition pins.
- The top's placed timing rests on a scratch abstract of the partition, not on its own views.
- The CI run takes about 30 minutes on this machine, over the 20 minutes aimed at: mutants take
  about 5, the partition's flow through global placement and its checks about 10, and the early
  run on the top's netlist about 8.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS`
is signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package,
for `make model` only).

## Use

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design,bench`
on the partition, the partition flow through global placement with its floorplan check, and
`signoff run --early` on both levels, and prints a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make model` | checks the Murphi models of the write retry (about ten minutes) |
| `make bench` | runs the testbench through `signoff` at both levels |
| `make channel-place`, `make channel-grt` | partition flow to placement or global route |
| `make top-synth`, `make top-place` | top flow to synthesis or placement |
| `scripts/xcheck.sh` | four-state reset simulation in Icarus at both levels |
| `scripts/scan_flush.sh` | shift simulation through every scan chain of a netlist |
| `scripts/flat_timing.sh` | flat timing of both levels in OpenSTA |

Build results go to `build/`, which each stage reruns when the content of its inputs changes.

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
