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
slice S14 and top figures from the stopped whole run of the routed top T11 (Status), both built by
the flow of commit 6941cbe on the RTL of commit 6c6c0b6 and run with the
bench of commit 5631576; flat, SLVT and floorplan figures come from the
project's own checks of the same data. The SRAM timing views are typical
only, so slacks through an SRAM are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV, 27 ps uncertainty | 909 ps (1,100 MHz) | setup slack: slice 26.1 ps, top 8.1 ps, flat 2.0 ps |
| Hold at SS and FF, 8 ps uncertainty | no violation | hold slack: slice 7.8 ps, top 15.0 ps, flat 6.4 ps |
| Register-port clock and scan shift | 100 MHz each | shift-mode setup slack: slice 5,572 ps, top 541 ps, flat 541 ps (40 % port budgets at 10 ns) |
| Port delays | west 410 ps, east 500 ps, register port 40 % | met at the top in both modes and corners (sign-off `slack`, `sdc`) |
| Hit latency, without contention | at most 11 cycles | 9 cycles (`+test=latency`) |
| Sustained rate | 1 lookup a cycle and 1 update in 4 | 1.000 and 0.250 (`+test=workload`) |
| SLVT share | at most 28 % of cells | slice 3.86 %, top 1.17 %, flat 3.46 % |
| Slice outline | rectangle, 63 % starting utilization | 244.296 x 135.000 um, 62.9 % |
| Channels between slices | at most 12 um | 9.96 um |
| Pin edges | host west, back end east, register port north | met (floorplan check) |
| Routing layers | slice M1 to M6, top M1 to M7, power M8 and M9 | met (sign-off `routing`, floorplan check) |
| Static IR drop | 3 % per rail, shared 0.5 % slice and 2.5 % top | slice 0.43 %, top 1.85 % (VDD) and 2.15 % (VSS) with each slice counted at 66.63 mW |
| Size | slice 55,000 cells, top 40,000, 260,000 placed, 42 SRAMs | slice 48,153, top 34,093, 226,705 placed, 42 SRAMs |
| Slice clock insertion | 300 ps at SS | 292.4 ps mean at the registers |
| Skew between slice and top registers | 30 ps (specification, Section 10) | -20.7 to 20.5 ps at SS, -20.1 to 20.9 ps at FF (flat, both modes) |
| Mutants caught | 85 % over all modules, 70 % in control logic | top bench: 96.7 % and 100 % (`--only mutants` run on the bench of commit 5631576; one survivor, listed) |
| RTL coverage | 90 % of lines and branches | 99.7 % of lines, 98.1 % of branches |

## Status

The RTL is frozen (Holt-L2P specification, Section 1). Both levels are
placed, routed and merged to GDS by the flow from this checkout, with the
slice's LEF, netlist, SPEF and a Liberty view for SS, TT and FF, and the
top's own views.

* `l2p_slice`: the whole sign-off run of the routed slice S14, rebuilt
  from this checkout, gives SIGNOFF PASS (29 checks).
* `l2p_top`: the whole sign-off run of the routed top T11, started after
  the slice's SIGNOFF PASS on the same GDS, passed 25 checks, among them
  `ir` (1.85 % on VDD and 2.15 % on VSS with each slice counted at
  66.63 mW), equivalence, LVS, routing, setup and hold at every corner in
  both modes, the bench on the RTL and both netlists, and coverage. It was
  stopped in `drc` at the end of the working session: the deck ran 76 of
  366 windows in 56 minutes, about four times slower a window than on T10,
  since the wider M8 and M9 straps carry far more via cuts. `mutants`,
  `drc`, `levels`, `goals` and `record` did not report, so the top is not
  signed off, and `drc` and `record` stand in `signoff/pending`.
* Flat timing of both levels on their sign-off parasitics meets setup,
  hold and the 30 ps boundary skew in both modes at SS and FF
  (`scripts/flat_timing.tcl`, the check of `make flat-timing`, run on the
  netlists and parasitics that the two level runs wrote; excerpt in
  `runs/signoff/flat.txt`).
* The top grid was rebuilt for the slices' current (specification,
  Sections 9.1 and 9.2), and the slice clock delay is now chosen per slice
  at global route and trimmed after routing ([runs/top_grid_and_skew.rst](runs/top_grid_and_skew.rst)).
* Misses that stay listed: the mutant at `rtl/l2p_slice_hold_lists.sv:130`
  survives (doc/verification.rst gives why no check from the specification
  catches it).
* The project's own equivalence proof (`make equiv`) proves both routed
  levels equal to their RTL again: the equivalence checker relates no
  ASAP7 scan flop to its RTL register, so the proof's copy of the netlist
  takes each scan flop as the plain flop of the same drive, once every
  scan enable is seen to follow the held `scan_en` (tools/README.rst).
* The late ECO is specified (specification, Section 12) and its review
  is in doc/design_review.rst, rows 26 to 30. Its model, bench, RTL,
  layout ECO and sign-off, the hand-off views and release 1.0 are not
  started.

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
