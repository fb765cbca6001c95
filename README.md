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

## Releases

| Release | Tag | Designs | Release runs |
|---|---|---|---|
| 1.0 | `v1.0` at commit 46e25fc | frozen design (slice S14, top T11) and ECO design (slice E3, with T11 merged again) | `make signoff SIGNOFF_FLAGS=--release` at commit 3a110f3, all four levels SIGNOFF PASS; again in a clean clone of commit 6576ed3, all four SIGNOFF PASS, manifests in `runs/manifests/` |
| 1.1 | `v1.1` at commit d460975 | the ECO slice E3 as released, with the top changed by a functional ECO on T11 (run F6, Holt-L2P specification, Section 14) | `signoff run --release`: ECO slice at commit 98dfac9, SIGNOFF PASS (30 checks); 1.1 top F6 at commit 23a64d2, SIGNOFF PASS (31 checks); again in the clean clone of commit 6576ed3, both SIGNOFF PASS, manifests in `runs/manifests/` |
| 1.2 | none | not released and not carried forward: its RTL, bench, model and the scripts of its slice ECO E4 stay in `eco/v1.2/` and `flow/v1.2/`, outside the build and CI, and run at commit 97e27f8 | none |
| 1.3 | none yet | the 1.1 design with both levels changed and laid out again by a new run (Holt-L2P specification, Section 16) | `signoff run --release` of the 1.3 slice and top on the files of commit 8ac9936, both SIGNOFF PASS, manifests in `runs/manifests/` |

<img src="doc/images/l2p_top_small.png" alt="Routed l2p_top" width="180">

*Routed top level: the west strip with the two owner tables, the column of
four slices and the east strip (`make pictures`, which also draws the
placed and routed levels in `doc/images/`).*

## Targets

Table 1 holds the targets of the specification against the measured
results of the frozen design and of the ECO (specification, Section 12).
Sign-off figures come from the release runs of `make signoff
SIGNOFF_FLAGS=--release` at commit 3a110f3: the routed slice S14 and top
T11 of the frozen design, and the ECO slice E3 with the top that reads it.
Flat timing, SLVT and floorplan figures come from the project's own checks
on the sign-off data of those runs. The 1.1 column comes from the release
runs of the ECO slice at commit 98dfac9 and of the 1.1 top F6 at commit
23a64d2, and from flat timing on their data (`runs/signoff/flat_v11.txt`);
the slice of 1.1 is the ECO slice. The 1.3 column comes from the release
runs of its slice and top, on the files of commit 8ac9936, from flat timing on their data and
from the stage reports of the runs N5 and P12 (runs/new_run_v13.rst). The SRAM timing views are typical
only, so slacks through an SRAM are estimates.

| Target | Specification | Frozen | ECO | 1.1 | 1.3 |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5 % OCV, 27 ps uncertainty | 909 ps (1,100 MHz) | setup slack: slice 26.1 ps, top 8.1 ps, flat 2.0 ps | setup slack: slice 28.4 ps, top 8.1 ps, flat 0.4 ps | setup slack: slice 28.4 ps, top 6.4 ps, flat 7.9 ps | setup slack: slice 29.6 ps, top 17.0 ps, flat 20.6 ps |
| Hold at SS and FF, 8 ps uncertainty | no violation | hold slack: slice 7.8 ps, top 15.0 ps, flat 6.4 ps | hold slack: slice 8.7 ps, top 15.0 ps, flat 5.2 ps | hold slack: slice 8.7 ps, top 15.0 ps, flat 15.0 ps | hold slack: slice 11.6 ps, top 10.7 ps, flat 10.6 ps |
| Register-port clock and scan shift | 100 MHz each | shift-mode setup slack: slice 5,572 ps, top 541 ps, flat 541 ps (40 % port budgets at 10 ns) | shift-mode setup slack: slice 5,583 ps, top 541 ps, flat 541 ps | shift-mode setup slack: slice 5,583 ps, top 541 ps, flat 541 ps | shift-mode setup slack: slice 5,602 ps, top 538 ps, flat 538 ps |
| Port delays | west 410 ps, east 500 ps, register port 40 % | met at the top in both modes and corners (sign-off `slack`, `sdc`) | slice port budgets met (sign-off `slack` of the ECO slice) | met at the top in both modes and corners (sign-off `slack`, `sdc`) | slice budgets and top ports met in both modes and corners (sign-off `slack`, `sdc`) |
| Hit latency, without contention | at most 11 cycles | 9 cycles (`+test=latency`) | 9 cycles | 9 cycles | 9 cycles |
| Sustained rate | 1 lookup a cycle and 1 update in 4 | 1.000 and 0.250 (`+test=workload`: 3,000 cycles at seed 1, one lookup in 32 starting a sequential run of 16); with that mix, 5,995 to 6,000 lookups in 6,000 cycles at seeds 1 to 8 (`make interface-workload`) | 1.000 and 0.250; 5,995 to 6,000 lookups | 1.000 and 0.250; 5,995 to 6,000 lookups | 1.000 and 0.250; 5,994 to 6,000 lookups; with every UPDATE on one slice, 6,000 lookups in 6,000 cycles (`update_bound` case 3) |
| Fill latency | 3 cycles, kept by the ECO | 3 cycles | 3 cycles (`+test=eco_merge`, fill probe) | 3 cycles (slice unchanged) | 3 cycles (`+test=eco_merge`, fill probe) |
| ECO size | at most 4,000 instances added or changed | | 3,305: 2,663 added, 336 removed, 306 resized (sign-off goal `cells_changed`) | 776 against the 1.1 limit of 1,000: 744 added, 30 removed, 2 resized (sign-off goal `cells_changed`) | none: both levels are a new run |
| SLVT share | at most 28 % of cells | slice 3.86 %, top 1.17 %, flat 3.46 % | slice 6.3 % (stage report) | top 1.8 % (stage report of F6) | slice 3.0 %, top 4.8 % (stage reports of N5 and P12) |
| Slice outline | rectangle, 63 % starting utilization | 244.296 x 135.000 um, 62.9 % | unchanged, with pins, pin order and macro places (sign-off `frozen`, whose `placement` item keeps every macro and cell but the 336 removed and 444 moved by the ECO, release run at commit 97e27f8) | unchanged | 244.296 x 135.000 um, the released floorplan, 67.9 % after routing |
| Channels between slices | at most 12 um | 9.96 um | unchanged | unchanged | 9.96 um (the released floorplan) |
| Pin edges | host west, back end east, register port north | met (floorplan check) | unchanged | unchanged: top pins and pin order kept (sign-off `frozen`) | the released pin scripts |
| Routing layers | slice M1 to M6, top M1 to M7, power M8 and M9 | met (sign-off `routing`, floorplan check) | met (sign-off `routing` of the ECO slice) | met (sign-off `routing`); M8 and M9 kept (sign-off `frozen`) | met (sign-off `routing` of both levels) |
| Static IR drop | 3 % per rail, shared 0.5 % slice and 2.5 % top | slice 0.43 %, top 1.85 % (VDD) and 2.15 % (VSS) with each slice counted at 66.63 mW | slice 0.43 % (VDD), 0.37 % (VSS) with the slice at 66.73 mW; top 1.86 % (VDD), 2.15 % (VSS) | top 1.86 % (VDD), 2.15 % (VSS), each slice at 66.73 mW | slice 0.43 % (VDD), 0.39 % (VSS); top 1.86 % (VDD), 2.16 % (VSS) |
| Size | slice 55,000 cells, top 40,000, 260,000 placed, 42 SRAMs | slice 48,153, top 34,093, 226,705 placed, 42 SRAMs | slice 50,480 (with fill, stage report) | top 34,807 (stage report of F6) | slice 51,412, top 35,390, 241,038 placed, 42 SRAMs |
| Slice clock insertion | 300 ps at SS | 292.4 ps mean at the registers | 292.4 ps | 292.4 ps (slice unchanged) | 290.0 ps mean at the registers (stage report of N5) |
| Skew between slice and top registers | 30 ps (specification, Section 10) | -20.7 to 20.5 ps at SS, -20.1 to 20.9 ps at FF (flat, both modes) | -21.9 to 18.2 ps at SS, -20.6 to 22.7 ps at FF (flat, both modes) | -25.2 to 27.4 ps at SS, -14.0 to 20.8 ps at FF (flat, both modes) | -25.8 to 26.5 ps at SS, -20.4 to 17.5 ps at FF (flat, both modes) |
| Mutants caught | 85 % over all modules, 70 % in control logic | slice 96.7 % and 90 %, top 100 % and 100 % (three slice survivors, listed in doc/verification.rst, Section 6) | slice 96.7 % and 95 %, top 100 % and 100 % (two survivors, both equivalent, Section 9) | top 100 % and 100 % (30 of 30, 20 of 20 in control logic) | slice 90 % and 75 % (27 of 30, 15 of 20; eight survivors, no case added), top 93.3 % and 95 % (28 of 30, 19 of 20; the three survivors fail `bank_turn`), doc/verification.rst, Section 12.5 |
| RTL coverage | 90 % of lines and branches | slice 99.8 % of lines and 98.0 % of branches, top 99.7 % and 98.1 % | slice 99.8 % and 98.3 %, top 99.7 % and 98.3 % | top 99.7 % and 98.6 % | top 99.8 % and 98.5 % |

## Status

Release 1.0 is the frozen design and the ECO, both signed off at slice,
top and flat, and release 1.1 changes the top. The RTL is frozen (Holt-L2P
specification, Section 1), the flow places, routes and merges both levels
to GDS from this checkout, and the ECOs are scripted stages on the routed
levels. Release 1.3 mends five faults of release 1.1 and is laid out by
a new run of both levels (Release 1.3 below). Release 1.2 is not carried
forward.

### Closed

* Sign-off: `make signoff SIGNOFF_FLAGS=--release` at commit 3a110f3 ran
  the release run of every level in turn, each SIGNOFF PASS with nothing
  open: `l2p_slice` (29 checks), `l2p_top` (30), `l2p_slice_eco` (30,
  `frozen` and the change-count goal among them) and `l2p_top_eco` (30).
  Excerpts with the worst paths and IR are in `runs/signoff/`.
* Flat timing (`make flat-timing`, `make flat-timing-eco`) on the
  sign-off data of those runs meets setup, hold and the 30 ps boundary
  skew in both modes at SS and FF, for both designs (`runs/signoff/flat.txt`,
  `runs/signoff/flat_eco.txt`). The ECO's setup margin is 1.7 ps below the
  frozen design's on a top port path that the ECO does not touch, because
  the port budget's reference register, the one nearest the mean clock
  arrival, arrives later with the ECO slices (runs/slice_eco.rst,
  Section 4).
* The ECO E3 changes 3,305 instances of the routed slice S14 (2,663 added,
  336 removed, 306 resized) against the limit of 4,000, and keeps the
  outline, pins, pin order, macro places, LEF and the fill latency of 3
  cycles. Its `eco_merge` run fails on the frozen RTL with a stale
  write-back and passes on the ECO RTL (doc/verification.rst, Section 9).
* The project's own checks pass in CI and on the sign-off data: scan shift
  through every chain at both levels and flat, the four-state reset check,
  equivalence of both routed netlists with their RTL (`make equiv`, with
  the scan-flop mapping of tools/README.rst), the SLVT share, the IR total
  across the levels and the floorplan check, each also seen to fail on a
  bad input.
* `make handoff` builds the hand-off data of both designs
  (doc/integration.rst, Section 2).
* `signoff/pending` holds no row.

### Release 1.1

Release 1.1 makes `STATUS.busy` and the flush's end wait for the map-out
beats of the slice that wait in the top, and adds a fence that lets the
slice take the old owner's UPDATEs before the owner rewrite (Holt-L2P
specification, Section 14; Holt-L2P interface, Section 8; Holt-L2P design
review, Section 6, faults 31 to 36). Its RTL, bench and model are patches
in `eco/v1.1/` on the ECO's copies, and its top is a scripted functional
ECO on the routed 1.0 top (`make v11`, runs/top_eco_v11.rst). The 1.0
designs keep their RTL, bench and layouts as released.

Closed:

* Sign-off: the release run of the ECO slice at commit 98dfac9 is
  SIGNOFF PASS with 30 checks and the figures of release 1.0, and the
  release run of the 1.1 top F6 at commit 23a64d2, which reads it, is
  SIGNOFF PASS with 31 checks, `frozen`, `goals`, `clocks`, `equiv`,
  `drc`, `ir`, `bench`, `coverage`, `mutants` (30 of 30) and `levels`
  among them (`runs/signoff/l2p_slice_eco.txt`,
  `runs/signoff/l2p_top_v11.txt`). Its row of `runs/signoff.csv` was
  written by a run with `--record` of every check but `drc` and
  `mutants`, since sign-off refuses `--record` with `--release`.
* F6 changes 776 instances of the routed top (744 added, 30 removed, 2
  resized) against the limit of 1,000, and keeps the outline, pins and
  their order, ports, every start cell's place, the 1.0 clock tree (to
  which only the new registers and two leaf buffers are added) and the
  power grid on M8 and M9. Its new registers start in the
  channel between slices 1 and 2, and two new leaf buffers beside the
  leaf that they would have outgrown keep the clock slew at TT to 38.0 ps
  against 60 ps (runs/top_eco_v11.rst, Sections 4 and 5).
* `make checks-v11` on the data of those release runs passes: flat
  timing in both modes at SS and FF (setup 7.9 ps at SS on the
  `fab_mi_valid` input path, which limited the 1.0 ECO design at 0.4 ps;
  hold 15.0 ps at FF; boundary skew -25.2 to 27.4 ps against 30 ps,
  `runs/signoff/flat_v11.txt`), equivalence of the routed top with the
  1.1 RTL, scan shift through every chain at top and flat, and the
  four-state reset check.
* The drain cases of the 1.1 bench fail on the ECO design's RTL and pass
  on 1.1 (`make v11-drain-eco`, which CI runs; doc/verification.rst,
  Section 10). The message model of release 1.1 passes in 8,512,240
  states, and release 1.0 and the 1.1 design without its fence fail it
  (`make model-v11`).
* `make handoff-v11` writes the 1.1 hand-off (doc/integration.rst,
  Section 2), with the ECO slice's abstract and pin order unchanged.
* A clean clone of commit 332ab8c, with no build folder, no locked copy
  beside it and an environment of PATH and an empty HOME alone, ran
  `make signoff SIGNOFF_DESIGNS=v11 SIGNOFF_FLAGS=--release` to exit 0 in
  4,946 s: the slice, top, ECO slice and 1.1 top to GDS in 12 minutes,
  the ECO slice SIGNOFF PASS (29 checks, `lock` not applicable without
  the locked copy) and the 1.1 top SIGNOFF PASS (30 checks, the same),
  then `make checks-v11` passing. Its routed DEF, netlist and parasitics
  of the ECO slice and the 1.1 top equal those of the runs above byte for
  byte, and its sign-off figures and flat timing are those given above.

Not done:

* The frozen and ECO designs of release 1.0 were not signed off again in
  a clean clone with this checkout (`make signoff` with all three
  designs); their release runs at commit 3a110f3 stand, and their layouts
  were built again from an empty build folder this release.

### Release runs again, and release manifests

Every level's GDS now builds to the same bytes from the same inputs: the
merge writes the time into the GDS headers, and `scripts/gds_dates.py`
sets those dates to zero after each merge, with no other byte changed.
Two builds of every level from the same checkout, one in this build
folder and one in a clean clone, gave the same GDS, DEF, netlists,
parasitics, LEF and Liberty.

* A clean clone of commit 6576ed3 (this release's checkout before its 1.2
  changes), with no build folder and an environment of PATH and an empty
  HOME, ran `make signoff SIGNOFF_FLAGS=--release` in 12,203 s. Every
  level's release run is SIGNOFF PASS, `lock` among the checks: `l2p_slice`
  (29 checks), `l2p_top` (30), `l2p_slice_eco` (30), `l2p_top_eco` (30)
  and `l2p_top_v11` (31), with the setup and hold figures of Table 1. The
  project's checks of all three designs passed (`signoff-checks`,
  `flat-timing-eco`, `checks-v11`), and the 1.1 flat timing reports equal
  those of its release. The run's exit status was 2 only because the
  first release run's manifest could not be written: the clone had no
  `runs/manifests/` folder. The writer now makes its folder (commit
  b25f0f2), and that manifest was written with the same command from the
  same report.
* Each release run wrote its manifest (`scripts/release_manifest.py`):
  the content hash of its routed DEF, final and synthesized or patched
  netlists, the flow's extraction, the slice's LEF and three Liberty
  views, the GDS, and the run's own extraction for each corner.
  `runs/manifests/` holds the five. `make manifest-check` builds the
  released designs from the checkout and fails on any file that differs.
  On this checkout, whose build was rebuilt from synthesis after
  `tools/tools.mk` changed and from the patch step after the patch
  script changed, it passes on all five (67 files). It fails on a file
  changed under a manifest (`make manifest-check-bad`, in CI), and it
  failed on a changed input: in the clean clone, with
  `scripts/gds_dates.py` changed to write other dates, the slice merged
  again, and the check of its manifest found its two GDS files different
  and its DEF, netlists, LEF and Liberty equal.

### Release 1.3

Release 1.3 mends five faults of the released 1.1 design (Holt-L2P
specification, Section 16; Holt-L2P interface, Section 10; Holt-L2P design
review, Sections 7 to 9). A fill was dropped again for every UPDATE of its
segment that found the held-UPDATE buffer full (fault 28): a per-slice
overflow bank now keeps the newest codeword of each entry of one pending
segment at a time, in turn among the slots that need it. An UPDATE of a
replaying segment with no hold room waited for replays, and so for
`fab_rq` (fault 45): it is now applied at once. A slice took UPDATEs at
one in four cycles and a waiting UPDATE held every lookup (fault 46): a
slice now takes one in three, and the top holds only the lookups of the
slice whose UPDATE has waited 8 cycles. A late UPDATE whose replay was
still to come when busy cleared could be lost at the bucket's move (fault
44): the owner rewrite now waits until no miss slot of the bucket is open.
A stale SYNC_ECHO that waited behind an UPDATE while this reset's SYNC
left was taken as the answer (fault 52): the map-in buffer now judges each
echo by the SYNCs sent before its transfer. The RTL carries 17 invariant
assertions, checked once reset has been high for four cycles, each of
which fails a run with a `BENCH FAIL assertion:` line. Its RTL, bench and
model are patches in `eco/v1.3/` on the 1.1 copies, and both levels are
laid out from them by the project's flow (`make v13`, runs N5 and P12 of
runs/new_run_v13.rst).

Closed:

* Sign-off: the release run of the 1.3 slice (`signoff run --release
  signoff/l2p_slice_v13.toml`, on the files of commit 8ac9936) is
  SIGNOFF PASS with 29 checks: setup 29.6 ps at
  SS, hold 11.6 ps at FF, static drop 0.427 % (VDD) and 0.385 % (VSS) against 0.5 %
  (`runs/signoff/l2p_slice_v13.txt`, manifest `runs/manifests/`).
* The release run of the 1.3 top with four 1.3 slices
  (`signoff/l2p_top_v13.toml`, on the same files) is SIGNOFF PASS with
  30 checks, `levels`, `drc`, `ir`, `bench`, `gatesim`,
  `coverage` and `mutants` among them: setup 17.0 ps at SS, hold
  10.7 ps at FF, static drop 1.86 % (VDD) and 2.16 % (VSS) with each slice at its own
  run's power (`runs/signoff/l2p_top_v13.txt`, manifest
  `runs/manifests/`).
* Flat timing of the 1.3 design (`make checks-v13`, on the data of both
  release runs) meets setup (20.6 ps at SS), hold
  (35.0 ps at SS, 10.6 ps at FF) and the 30 ps boundary skew in both modes
  (-25.8 to 26.5 ps at SS, -20.4 to 17.5 ps at FF; `runs/signoff/flat_v13.txt`). Equivalence of both routed
  levels with the 1.3 RTL, scan shift through every chain of the slice,
  the top and the flat design, and the four-state reset check pass.
* The runs keep the released floorplan, pins, power grid and constraints.
  Four changes of the layout belong to release 1.3 alone
  (runs/new_run_v13.rst): the fence counts returned update credits a cycle
  late, in the RTL, since the slices' credit outputs reached its adder 22
  ps late; the top's repair keeps 20 ps in hand and a step after routing
  moves the cells of late paths to a faster threshold voltage; the slice's
  SRAM clock buffers stay at BUFx8, since BUFx12 copies took its static
  VDD drop to 0.576 %; and the slices' clock delay and leaf buffers are
  trimmed again for SS after routing, since the common trim left slice 0's
  boundary skew at 31.5 ps on the routed wires.
* The bench's `update_bound` run fails in every case on the 1.1 RTL (`make
  v13-bound-v11`, which CI runs): fault 28's segment fetched 245 times
  with its lookups answered only after 40,203 cycles, map-in stopped for
  29,690 cycles under `fab_rq_ready` at 0, and 0 lookups in 6,000 cycles
  with UPDATEs aimed at one slice. On the 1.3 RTL it passes (`make
  v13-cases`): one FETCH and held lookups answered within 187 cycles, the
  longest map-in wait 0 cycles, 6,000 lookups in 6,000 cycles with UPDATEs
  at one slice back to back or at random, and 2,997 (0.499 a cycle) with
  all lookups on one segment (doc/verification.rst, Section 12). Its
  `bank_turn` run covers the bank's turn and the three mutants that
  sign-off's draw left, each seen to fail under its mutant.
* The runs `rewrite_wait` and `echo_transfer` fail on the 1.3 RTL with
  both mends undone (`make v13-cases-unmended`, which CI runs): busy read
  0 with a late UPDATE not yet applied, the flush wrote the older entry to
  the new owner and the last lookup returned it, and `STATUS.synced` read
  1 while controller 0's echo of this reset's SYNC was outstanding. On the
  1.3 RTL both pass (`make v13-cases`; doc/verification.rst, Section
  12.8).
* Sign-off `bench` (16 of 16) and `coverage` (99.8 % of lines, 98.5 % of branches) pass on the
  1.3 RTL (`make v13-test`), and `mutants` passes with 28 of 30 and 19 of 20 in control logic (`make
  v13-mutants`). `make seeds-v13` passes 384 of 384 randomized runs at seeds
  1 to 32. In 408 two-state gate-level runs of both levels no assertion
  fired (doc/verification.rst, Section 12.9).
* The message model of release 1.3 passes in 5,597,316 states, and release
  1.1's decision and the variants without the bank, the early apply, the
  late apply, the bank's place in the merge or the owner rewrite's wait
  each fail (`make model-v13`; specification, Section 16.10).

Not done:

* The held lookup's bound in the worst case, eight fills of up to two
  round trips each with every slot overflowing, rests on the turn, which
  the model assumes rather than checks; the bench measures the turn with
  four slots (`bank_turn` case 2).
* The model's owner rewrite waits only for a replaying slot, and it has no
  sync filter, so the rewrite's wait for a pending slot and fault 52 are
  covered by the bench alone.
* Release 1.3 is not tagged and has no hand-off target. `make
  manifest-check MANIFEST_DESIGNS=v13` checks a rebuild against its two
  manifests; it was not run in a clean clone.
* Fault 53 (the register port with `clk` slower than 6.5 ns) stands in
  release 1.3 as in the earlier designs.

### Release 1.2

Release 1.2 kept an UPDATE that found the slice's held-UPDATE buffer full
in its hold list node, as a functional ECO E4 on the routed ECO slice
(Holt-L2P specification, Section 15). It is not carried forward: its bound
held only below a stated pending time, its slice ECO did not close
(runs/slice_eco_v12.rst, run E4d), and release 1.3 mends fault 28 and the
faults found after it by a new run of both levels. Its RTL, bench, model
and ECO scripts stay in `eco/v1.2/` and `flow/v1.2/`, outside the build
and CI. They run at commit 97e27f8, where `make v12`, `make v12-test`,
`make v12-fill-bound-v11`, `make model-v12` and `make seeds-v12` gave the
figures of doc/verification.rst, Section 11. The cause of the `rebalance`
miss at seed 5 that it found lies in the 1.1 bench's drain case 3, which
held `fab_mo` while beats of the traffic before it still waited in the
top's map-out queues; the 1.2 bench waits for map-out to drain first.

### Interface cases

Three statements of the interface and specification were checked by runs
added to copies of each design's bench (`make interface-cases`,
`make interface-workload`; doc/verification.rst, Section 13). The frozen,
ECO and 1.1 designs take a stale SYNC_ECHO that waits on `fab_mi` behind
an UPDATE without credit when this reset's SYNC leaves (Holt-L2P design
review, fault 52), and release 1.3 drops it. With `clk` at 7 ns or slower, a write that
follows a request cut by a register port reset can be acknowledged
without being performed (fault 53). At the specification's 909 ps and up
to 6.5 ns the register port case passes on every design. Both faults are
listed misses of `make interface-cases`, which CI runs. Sequential runs
of whole segments cost a few lookups: with every lookup in a run, 5,943
to 5,993 lookups in 6,000 cycles.

### Open

* Mutants: three of the slice's draw survive (doc/verification.rst,
  Section 6). Two leave every port trace unchanged, and one changes only
  the cycle in which requests of different segments leave, which the
  specification does not fix. The ECO slice's draw is listed in Section 9.
* In the released 1.0 and 1.1 designs a segment whose UPDATEs keep
  overflowing its hold buffer has its refetch dropped again each time,
  without limit, an UPDATE of a replaying segment with no hold room waits
  for `fab_rq`, and UPDATEs aimed at one slice can stop every lookup
  (Holt-L2P design review, faults 28, 45 and 46). Release 1.3 mends all
  three.
* In the released 1.0 and 1.1 designs a late UPDATE whose replay is
  still to come when a bucket's owner is rewritten can be lost at the move
  (Holt-L2P design review, fault 44). Release 1.3 mends it.
* In the frozen, ECO and 1.1 designs a stale SYNC_ECHO that waits behind
  an UPDATE without credit when this reset's SYNC leaves is taken as the
  answer (Holt-L2P design review, fault 52). Release 1.3 mends it.
* In every design the register port needs `clk` no slower than 6.5 ns
  (Holt-L2P design review, fault 53).
* In the 1.0 designs as released, a WRITE_THROUGH of a moving bucket that
  already waits in the top's map-out queue does not hold `STATUS.busy`,
  and a flush ends while up to ten map-out beats of each slice can still
  wait in the top (doc/verification.rst, Section 8; Holt-L2P interface,
  Section 2). Release 1.1 closes both (Release 1.1 above).
* The SRAM timing views are typical only, so slacks through an SRAM are
  estimates, with twice the cells' derate.

The run table and the records of the runs that decided something are in
[runs/](runs/runs.rst).

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off checks `lock`, `design`, `bench` and `coverage` of the RTL, then `mutants` once the bench passes; this is the test command, and CI runs it first |
| `make ci` | what `.ci/run` runs, side by side: the test, the ECO bench, the flow at full size through routing at both levels, `--early` sign-off of each placed level, and the project's own checks |
| `make gds-l2p_slice views-l2p_slice gds-l2p_top views-l2p_top` | both levels to GDS and their hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make signoff` | both levels, the ECO and the 1.1 top from the checkout to GDS, the whole sign-off run of each, then the project's own checks; `SIGNOFF_FLAGS=--release` makes them release runs, and `SIGNOFF_DESIGNS` names the designs to take (`frozen`, `eco`, `v11` and `v13`; the first three by default); a release run also writes its manifest to `runs/manifests/` |
| `make model` | the two Murphi models of the protocol and the slice pipeline (outside CI; needs the Debian package `rumur`) |
| `make pictures` | the layout pictures in `doc/images/` |
| `make eco` | the ECO on the routed slice, to GDS and views, in `build/l2p_slice_eco` (`make eco-top` merges the top with it) |
| `make eco-test` | sign-off `bench` and `coverage` of the ECO RTL and bench, which make patches into copies in `patched/eco` |
| `make eco-merge-frozen` | the ECO's `eco_merge` run on the frozen RTL, which must fail on a stale write-back |
| `make model-eco` | the ECO's slice pipeline model (outside CI) |
| `make flat-timing`, `make flat-timing-eco` | flat timing of the frozen design and of the ECO design |
| `make handoff` | the hand-off data of the frozen, ECO and 1.1 designs in `build/handoff/` (doc/integration.rst, Section 2) |
| `make v11` | the functional ECO of release 1.1 on the routed top, to GDS and views, in `build/l2p_top_v11` |
| `make v11-test`, `make v11-mutants` | sign-off `bench` and `coverage`, and `mutants`, of the 1.1 RTL and bench, patched into copies in `patched/v1.1` |
| `make v11-drain-eco` | the drain cases of the 1.1 bench on the ECO design's RTL, which must fail |
| `make model-v11` | the models with the message model of release 1.1 (outside CI) |
| `make checks-v11` | flat timing, equivalence, scan shift and the four-state reset check of the 1.1 design |
| `make v13-test`, `make v13-mutants` | sign-off `bench` and `coverage`, and `mutants`, of the 1.3 RTL and bench, patched into copies in `patched/v1.3` |
| `make v13-cases` | the runs `update_bound`, `bank_turn`, `rewrite_wait` and `echo_transfer` of the 1.3 bench on the 1.3 RTL |
| `make v13-cases-unmended` | the runs `rewrite_wait` and `echo_transfer` on a copy of the 1.3 RTL with the mends of faults 44 and 52 undone, each of which must fail on its own check |
| `make v13-bound-v11` | the run `update_bound` of the 1.3 bench on the 1.1 RTL, which must fail in every case |
| `make model-v13` | the models with the message model of release 1.3 (outside CI; needs `rumur`) |
| `make v13` | release 1.3: a new run of both levels from the 1.3 RTL in `patched/v1.3`, with the released floorplan, pins, power grid and constraints, to GDS and views, in `build/l2p_slice_v13` and `build/l2p_top_v13` (`make v13-slice`, `make v13-top`) |
| `make checks-v13` | flat timing, equivalence of both levels, scan shift through every chain of the slice, the top and the flat design, and the four-state reset check of the 1.3 design |
| `make seeds-v11`, `seeds-v13`, `seeds-v13-ci` | the randomized bench runs at seeds 1 to 32 (1 to 4 for CI), each failure counted unless `tests/cases/seeds/` lists it |
| `make interface-cases` | the stale echo and register port cases on copies of the benches of the frozen, ECO, 1.1 and 1.3 designs, with their listed misses |
| `make interface-workload` | workload runs of 6,000 cycles at six shares of sequential runs on the same copies, into `runs/interface/workload_mix.csv` (outside CI) |
| `make manifest-check` | rebuilds the released designs (`MANIFEST_DESIGNS`) and fails on any file that differs from its release manifest in `runs/manifests/` |

Stages are keyed by the content of their inputs, so a second call redoes
only what changed. `build/` may be a link to a cache folder. The ECO's
patched copies of `rtl/`, `tb/` and `model/` stand in `patched/eco/`
inside the checkout, so that reports name them by their path there.

## Continuous integration

`.ci/run` runs `make ci` in a fresh clone, in an empty `build/` folder of
the clone's own, and refuses a clone that already holds one. The flow
takes both levels at full size from synthesis through detailed routing and
extraction, the slice before the top, and the top is not merged to GDS
because nothing in CI reads it. The test (sign-off `lock`, `design`,
`bench` and `coverage`, then `mutants`), the ECO bench with
`eco-merge-frozen`, the bench, mutants and drain run of release 1.1, the
bench, mutants, directed runs, `update_bound` on the 1.1 RTL, the directed
runs of faults 44 and 52 on the RTL without their mends and four seeds of
release 1.3, the interface cases, and the `--early` sign-off of
each placed level run beside the flow at a lower priority. The floorplan check, the route check
and the project's own checks follow on the placed and routed data. Each
step writes `build/ci/STEP.log`, and the run's log ends with the start and
end of every step.

The run of commit f962533 from an empty build folder of a fresh clone, on
the 15-core machine with an empty HOME, passed in 1,231 s with the machine
otherwise idle. Table 2 gives its steps, in seconds from the start of the
run. The mutants of the 1.3 design set its length. The flow in CI routes
the frozen levels, whose scripts the 1.3 runs share; the 1.3 levels are
routed by `make v13` outside CI. Earlier runs passed in 1,527 s (commit
32e58cd, beside the whole release run of the 1.3 top), 1,028 s (commit
6ed2fe9), 1,373 s (commit ae7ea3a, beside two sign-off runs) and 1,595 s
(commit e3a8120, with the 1.2 steps).

| Step | Start | End | What it runs |
|---|---|---|---|
| `sources` | 0 | 1 | the patched copies of the ECO and of releases 1.1 and 1.3 |
| `slice-place` | 0 | 63 | synthesis, floorplan and placement of the slice |
| `top-synth` | 0 | 3 | synthesis of the top |
| `test` | 0 | 473 | `make test`, with the mutants of the frozen top |
| `eco` | 1 | 183 | `make eco-test eco-merge-frozen` |
| `interface` | 1 | 71 | `make interface-cases` |
| `v11` | 1 | 651 | `make v11-test v11-drain-eco` |
| `v11-mutants` | 1 | 910 | `make v11-mutants` |
| `v13` | 1 | 793 | `make v13-test v13-cases v13-cases-unmended v13-bound-v11 seeds-v13-ci` |
| `v13-mutants` | 1 | 1,231 | `make v13-mutants` |
| `slice-route` | 63 | 193 | clock tree, routing, extraction, GDS and views of the slice |
| `slice-early` | 63 | 371 | `--early` sign-off of the placed slice |
| `top-place` | 193 | 232 | floorplan and placement of the top |
| `floorplan` | 232 | 234 | floorplan check and its bad case |
| `top-route` | 232 | 371 | clock tree, routing and extraction of the top |
| `top-early` | 232 | 406 | `--early` sign-off of the placed top |
| `route-check` | 371 | 372 | route check of both levels |
| `checks` | 371 | 442 | the project's own checks and their bad cases, `manifest-check-bad` among them |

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
