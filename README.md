# Oxted-DICT: partitioned hash ID dictionary

Oxted-DICT turns the 64-bit vertex IDs of a graph ingest channel into dense
32-bit global IDs. The host streams each window's edges twice on a 128-bit
AXI4-Stream input: the build pass inserts every distinct ID into one of four
hash table banks, and the rewrite pass returns each ID's global ID with its
sequence tag on a 128-bit output stream. The top level (`id_dict`, on VDD)
holds the input slice, two hash lanes, the scatter and repeat logic, the
bucket buffers, the isolation clamps, the power sequence and the result merge.
The four banks (`dict_bank`, hardened partitions on the switched supply
VDD_DICT) each hold a 2,048-slot linear-probing table in five 256x128 SRAM
macros, with a tracker that serializes probes of one row and an eight-entry
stash. The target is the ASAP7 kit at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Routed top level of top run 20, release 1.3: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

Release 1.3 is commit b7b5d62: bank route run 16 and top run 20
(runs/runs.rst). Both levels were built by one `make -j3 signoff
SIGNOFF_FLAGS="--record -j 8"` in a fresh clone with an empty build folder,
every layout stage at eight threads. The end of a session stopped it once,
in the top's final stage, and the same command started again redid that
stage alone and went on through both sign-off runs and the own checks. In
that stage the final stage's marker reroute acted: the closing ECO had left
13 router markers, and the stage routed their 18 nets again, left none and
put the fill back (Design review F37, F40). Each level's `--release` run
and `make handoff RELEASE=1.3 HANDOFF_BANK_RUN="bank route run 16"
HANDOFF_TOP_RUN="top run 20"` followed by hand from a checkout of the same
commit on the same build folder, each run with its own output folder. The commits after b7b5d62 change only run records and documents.
**Release 1.3 is not signed off: the bank gives SIGNOFF PASS (also with
`--release`), and the top gives SIGNOFF OPEN, because the requirement of at
most 15 cycles of rewrite latency for every ID is missed (32 cycles at 90%
table load in the bench's latency run, more in other tables;
`bench_rewrite_latency_cycles` in signoff/pending).** Every other check of
both levels passes, and so does every own check.

- Bank (route run 16): SIGNOFF PASS, 27 checks passing (`lock` does not
  apply in a clone without the locked limits beside it), and SIGNOFF PASS
  with `--release` (29 checks, `lock` included). Every bank database and
  view is byte for byte those of releases 1.1 and 1.2: setup +17.8 ps at
  SS, hold +4.7 ps at FF, port skew 29.0 ps.
- Top (run 20): SIGNOFF OPEN, 27 checks passing, `levels` included, and
  `goals` open on the latency alone; with `--release`, where nothing may be
  open, SIGNOFF FAIL on `goals` alone. Setup +5.8 ps at SS, hold +4.0 ps at
  FF, routing clean, VDD drop 1.42%; runs/dict_bank_signoff.rst and
  runs/id_dict_signoff.rst.
- Own checks all pass: scan shift at both levels, four-state, flat timing,
  targets, UPF (the project's own reader of the supply lines stands in for
  the tool), the hand-off SDC check and its broken cases, and the power cut.
  See runs/own_checks.rst.

Releases 1.1 (commit 4161f76) and 1.2 (commit 6098088, top run 19) are
superseded. The stage sessions now run with the system's default PATH, and
the top's databases differ from release 1.2's from the clock tree stage on
(runs/repeatability.rst).

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 16 and top run
20, bench figures from their function checks, own-check figures from
`make -j3 own-checks` on the same build folder. Figures that rest on the
typical-only macro views are estimates. `.ci/run` passed on clean checkouts
of 4161f76 (release 1.1), 6098088 (release 1.2), 2f84e56 (the records
of release 1.3) and 33d24fd with an empty HOME, 7 of 7 steps, the last in
about 16 minutes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles for every ID | **missed**: in the latency run's own tables, 32 cycles at 90% load (101 of 900 IDs over 15), 17 at 75% (2 of 750), 13 at 60% (none of 600), and 17 on crafted late keys (a table at 2.4% load); these are the worst of those tables only: the same run with seeds 3 to 42 gave 31 to 118 cycles at 90%, 15 to 25 at 75% and 12 to 15 at 60%, and tables at 60% with 3,000 misses drawn gave 16 cycles for 1 miss of 30,000 (runs/latency_survey.rst); each repeat of a run in consecutive beats takes 2 cycles more than its first copy and a lane 1 repeat of lane 0 in the same beat that meets another result 3 more, but where repeats stand in both lanes the specification gives repeats of a key in any row no bound (94 cycles seen in long passes, with the key in its home row or in row 5), and every ID of a beat that waits for room in the repeat queue takes longer too, with no bound given (22 cycles seen for a key in its home row) (Interface specification, Rewrite latency; runs/latency_survey.rst); listed in signoff/pending | bench `latency`, `make latency-survey` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +17.8 ps (the same database as runs 13 and 14) | bank sign-off |
| Bank hold | 0 ps or better | +4.7 ps at FF, +12.6 ps at TT, +20.2 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +5.8 ps | top sign-off |
| Top hold | 0 ps or better | +4.0 ps at FF, +11.8 ps at TT, +12.0 ps at SS (the bank views derated 0.88 early, F39) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 16,986 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,748 synthesized, 29,677 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 7.2%, whole design 6.9% of 97,621 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 25.6 ps at FF, bank 1 after the top | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.41%; top VDD 1.42% (10.0 mV), VSS 1.32%, VDD_DICT 1.22% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +1.7 ps (func at SS), hold +4.6 ps (func at FF); across a bank boundary setup +79.0 ps at SS, hold +9.2 ps at FF | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 29.0 ps, top 24.7 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 47.8 ps, top 38.1 ps | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.3 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks, and `--release`); **top SIGNOFF OPEN** (28 checks pass, `goals` open on the latency) | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Hand-off SDC read alone | every port and register constrained, port delays as the project's | PASS at both levels and modes (within 0.05 ps, `check_setup` clean); 4 broken cases fail | `make handoff`, `make check-handoff-sdc-cases` |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (33 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is open


- **The rewrite latency requirement is missed.** A lookup reads one row a
  cycle, and the stash holds keys within row 5 only until it is full, so late
  keys and misses along six or more full rows take longer than 15 cycles. A
  repeat waits for its first copy's result, and each repeat of a run in
  consecutive beats takes 2 cycles more than its first copy. Where repeats
  stand in both lanes, the output has no spare room and their delays add up
  over a pass, with no bound (94 cycles seen). A beat that waits for room in
  the repeat queue delays its lookups too, with no bound given (22 cycles
  seen for a key in its home row) (Interface specification, Rewrite latency;
  Design plan, Rate and latency). The latency run's own tables give 32 cycles
  at 90% table load, 17 at 75% and 13 at 60%, and 17 on crafted late keys (a
  table at 2.4% load); the same run with the seeds 3 to 42 gives up to 118
  cycles at 90% and 25 at 75%, and tables at 60% load with 3,000 misses drawn
  (seeds 3 to 12) give a miss of 16 cycles (runs/latency_survey.rst). It is
  listed in signoff/pending, and it is why the top is not signed off.
- The UPF supply lines are read by no installed tool (pending `upf`; OpenROAD
  26Q2's `read_upf` still stops at `create_supply_port`, last tried on
  30 December 2026); the project's own reader stands in.
- Margins that remain small: flat timing setup +1.7 ps (from
  `m_axis_tready` into the result merge); the top's hold +4.0 ps at FF and
  setup +5.8 ps at SS in sign-off; the clock insertion across levels 25.6 ps
  of 30 at FF (the banks late).
- Six top nets keep an M2 wire end under 10 DEF units after two reroutes
  (the bank has none). The GDS keeps them, and LVS passes.
- The top's results follow the layout of the tools' heap, which the size of
  the stage sessions' environment moves (Design review F36, F40). The
  environment is now fixed, PATH included, but release 1.3 was built once,
  so its top was not compared with a second build.
- The bank views' SPEF files are one extraction for all three corners, as
  the kit has one set of extraction rules (doc/integration.rst).
- The bench leaves the late count unchecked in the latency run's random
  tables at 75% and 90% load, where it depends on the order of inserts.
- Mutant survivors are listed in runs/bench_and_mutants.rst and
  runs/coverage.rst with their reasons.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, coverage, mutants) at both levels, the bank flow to global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order, and a manifest) |
| `make signoff` | `make`, then `signoff run` on the bank and the top, then the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | Scan shift through every chain, four-state RTL run, flat timing, targets, gate-level power cut, the UPF read against the netlists and final layouts, the hand-off SDC check's broken cases, side by side within make's job slots (runs/own_checks.rst, runs/power_cut.rst) |
| `make latency-survey` | Rewrite latency of repeats, random runs of repeats against the Interface specification's rows, and the latency run's tables with other seeds: a measurement for runs/latency_survey.rst, not a check |
| `make stage-hashes` | SHA-1 of every stage file of a build folder, to compare two builds (runs/repeatability.rst) |
| `make bank-views`, `make top-gds` | One level to its GDS and views |

Every layout stage and every bank view is made in a fixed environment
whose PATH is the system's default, so that the caller's environment cannot
change the results (Design review F36, F40). OpenROAD must therefore be
found there, or named by its full path (`make OPENROAD=/path/to/openroad`).
Build output goes to `build/`, which can be a link to a scratch disk. Each
stage saves a database and reruns only when the content of its inputs
changes. The top's stages depend on the bank's views, so a change in the bank
flow rebuilds the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `bank/` the partition, `top/` the top level |
| `models/` | The project's simulation models of the two macro kinds |
| `model/` | Reference model (Python) |
| `tests/` | Case generator and the generated case files |
| `tb/` | Self-checking top-level testbench; `tb/gate/` gate-level and four-state benches of the own checks |
| `constraints/` | SDC by level and mode (`func`, `scan_shift`) |
| `upf/` | Power intent of both levels |
| `synth/`, `flow/` | Synthesis script and the Tcl flow, one folder a level |
| `scripts/` | CI runner, the floorplan and scan check, the own checks, the hand-off collector, the IR map and the latency survey |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Design plan, interface specification, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
