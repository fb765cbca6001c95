# Holt-L2P

Holt-L2P is the logical-to-physical shard router and map cache of a
multi-controller enterprise SSD. It takes one 64-bit lookup a cycle from
the NVMe host front end on its west edge, hashes the segment number to a
slice, a set and one of 4,096 shard buckets, resolves the owning flash
controller from two owner tables and sends the translated 96-bit request
east to the fabric of 16 flash controllers. Map segments are cached in
four slices of eight ways by 64 sets, each a hardened partition with ten
SRAMs. Misses fetch the segment from its owner over the map channels, and
the requests that meet a missing segment replay in order after the fill.

The block is built in ASAP7 at 1.1 GHz as the top level `l2p_top` and the
partition `l2p_slice`, placed four times, with 42 SRAMs in all.

<img src="doc/images/l2p_top_small.png" alt="Routed l2p_top" width="180">

*Routed top level: the west strip with the two owner tables, the column of
four slices and the east strip (`make pictures`, which also draws the
placed and routed levels in `doc/images/`).*

## Targets

Table 1 holds the targets of the specification against the measured
results. Slice figures come from the whole sign-off run of the routed
slice S14 (layout flow of commit 3ada8af) and top figures from that of
the routed top T10 (layout flow of commit 99b99b3), both on the RTL of
commit 6c6c0b6; flat, SLVT and floorplan figures from the project's own
checks of S14 and T10; bench figures from the sign-off bench check of
commit a60ba0a. The SRAM timing views are typical only, so slacks through
an SRAM are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV, 27 ps uncertainty | 909 ps (1,100 MHz) | setup slack: slice 26.1 ps, top 33.9 ps, flat 26.7 ps |
| Hold at SS and FF, 8 ps uncertainty | no violation | hold slack: slice 7.8 ps, top 2.9 ps, flat 7.6 ps |
| Register-port clock and scan shift | 100 MHz each | shift-mode setup slack: slice 5,572 ps, top 559 ps (40 % port budgets at 10 ns) |
| Port delays | west 410 ps, east 500 ps, register port 40 % | met at the top in both modes and corners (sign-off `slack`, `sdc`) |
| Hit latency, without contention | at most 11 cycles | 9 cycles (`+test=latency`) |
| Sustained rate | 1 lookup a cycle and 1 update in 4 | 1.000 and 0.250 (`+test=workload`) |
| SLVT share | at most 28 % of cells | slice 3.86 %, top 2.73 %, flat 3.69 % |
| Slice outline | rectangle, 63 % starting utilization | 244.296 x 135.000 um, 62.9 % |
| Channels between slices | at most 12 um | 9.96 um |
| Pin edges | host west, back end east, register port north | met (floorplan check) |
| Routing layers | slice M1 to M6, top M1 to M7, power M8 and M9 | met (sign-off `routing`, floorplan check) |
| Static IR drop | 3 % per rail, shared 0.5 % slice and 2.5 % top | slice 0.43 %, top 1.58 % in T10; top 4.84 % (VDD) and 5.10 % (VSS) once the slices' current counts (pending, `tool:`) |
| Size | slice 55,000 cells, top 40,000, 260,000 placed, 42 SRAMs | slice 48,153, top 34,196, 226,808 placed, 42 SRAMs |
| Slice clock insertion | 300 ps at SS | 292.4 ps mean at the registers |
| Skew between slice and top registers | 30 ps (specification, Section 10) | up to 43.1 ps at SS, 33.8 ps at FF (flat); pending |
| Mutants caught | 85 % over all modules, 70 % in control logic | top bench: 86.7 % and 95 % |
| RTL coverage | 90 % of lines and branches | 99.7 % of lines, 98.1 % of branches |

## Status

The RTL is frozen (Holt-L2P specification, Section 1). Both levels are
placed, routed and merged to GDS by the flow from this checkout, with the
slice's LEF, netlist, SPEF and a Liberty view for SS, TT and FF, and the
top's own views.

* `l2p_slice`: the whole sign-off run of the routed slice S14 gives
  SIGNOFF PASS.
* `l2p_top`: the top rebuilt from this checkout (the same DEF as T10) gives
  SIGNOFF FAIL in its whole run with the installed sign-off command: 27
  checks pass, among them equivalence, LVS, DRC, setup and hold at every
  corner in both modes, the bench on the RTL and both netlists, coverage
  and mutants. `ir` fails: the command now counts each slice copy with the
  66.63 mW of its own run and puts that current at the middle of each
  slice supply pin, which reads 4.84 % (VDD) and 5.10 % (VSS) against
  2.5 %; a trial run of the same analysis with the current spread along
  the slice pins read 1.83 % on VDD. The item stands in `signoff/pending`
  with a `tool:` reason; no own check stands in for it yet. `record` fails
  because the recorded top power (12.6 mW) predates that counting, and
  `levels` failed only on the pending row that this run closed, which is
  now removed.
* Flat timing of both routed levels meets setup and hold in both modes at
  SS and FF. The skew between slice and top registers on boundary paths
  reaches 43.1 ps at SS at three slices, and 33.8 ps at FF at one slice on
  the sign-off parasitics of the rebuilt levels, against the 30 ps that the
  slice port budgets assume; these items stand in `signoff/pending`.
* The design is therefore not signed off as a whole. The late ECO of the
  requirements has not been started.

The bench (11 runs), the mutation check, the four-state reset check, scan
shift through every chain at both levels and flat, equivalence of both
routed netlists with the RTL, the SLVT share and the floorplan check run
in CI (`make ci`), each of the project's own checks also seen to fail on a
bad input. `signoff/pending` lists every item that is not met, with its
figure. The run table and the records of the runs that decided something
are in [runs/](runs/runs.rst), and short excerpts of the sign-off reports
in `runs/signoff/`.

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off checks `lock`, `design`, `bench` and `coverage` of the RTL, then `mutants` once the bench passes; this is the test command, and CI runs it first |
| `make ci` | what `.ci/run` runs: the test, the flow at full size through routing at both levels, `--early` sign-off of each placed level, and the project's own checks |
| `make gds-l2p_slice views-l2p_slice gds-l2p_top views-l2p_top` | both levels to GDS and their hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make signoff` | both levels from the checkout to GDS, the whole sign-off run of each, then the project's own checks |
| `make model` | the two Murphi models of the protocol and the slice pipeline (outside CI; needs the Debian package `rumur`) |
| `make pictures` | the layout pictures in `doc/images/` |

Stages are keyed by the content of their inputs, so a second call redoes
only what changed. `build/` may be a link to a cache folder.

## Tools

The sign-off command `signoff` (version 1.6d) judges the design, and only
its SIGNOFF PASS counts as signed off. The project writes none of its
checks. Synthesis, placement and routing, simulation and equivalence run on
the installed tools named in [tools/README.rst](tools/README.rst), with
OpenROAD-flow-scripts for the ASAP7 platform. The project's own checks in
`scripts/` cover only what the command does not measure: scan shift through
every chain, the four-state reset check, flat timing across the levels,
SLVT share, utilization, channels, pin sides and the IR total across the
levels. Every tool and package that CI uses is installed on the machine,
so `.ci/run` installs nothing.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, floorplan, clocking, reset, test, power, slice port budgets, size, ECO provision, model-checked protocol |
| [doc/interface.rst](doc/interface.rst) | ports, registers, beat formats and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | hand-off data, outlines, pins, clocks, budgets, bring-up, scan and power for chip integration |
| [doc/verification.rst](doc/verification.rst) | testbench, runs, coverage and what is not covered |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and later, with their fixes and tests |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each run that decided something |
