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

![Routed top level of top run 19, release 1.2: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

Release 1.2 is commit 6098088: bank route run 15 and top run 19
(runs/runs.rst). The bank was built by `make -j3 bank-views` on a new
machine with an empty build folder, and the top by `make -j3 handoff
RELEASE=1.2` in the same folder, every layout stage at eight threads. Make
kept every bank stage, whose inputs had not changed, and top run 19 kept
top run 18's stages up to placement and redid the clock tree stage, whose
script 6098088 changed, and every stage after it. The sign-off runs and
`make -j3 own-checks` followed by hand, each level's `--release` run with
its own output folder. The commits after 6098088 change only run records,
documents, the pending list and the latency survey, a measurement that
neither the build nor sign-off runs. **Release 1.2 is not signed off: the
bank gives SIGNOFF PASS (also with `--release`), and the top gives SIGNOFF
OPEN, because the requirement of at most 15 cycles of rewrite latency for
every ID is missed (32 cycles at 90% table load in the bench's latency run,
more in other tables; `bench_rewrite_latency_cycles` in signoff/pending).**
Every other check of both levels passes, and so does every own check.

- Bank (route run 15): SIGNOFF PASS, 28 checks passing, and SIGNOFF PASS
  with `--release` (29 checks). Every bank database and view is byte for
  byte those of release 1.1 (bank route run 14): setup +17.8 ps at SS, hold
  +4.7 ps at FF, port skew 29.0 ps.
- Top (run 19): SIGNOFF OPEN, 28 checks passing, `levels` and `lock`
  included, and `goals` open on the latency alone; with `--release`, where
  nothing may be open, SIGNOFF FAIL on `goals` alone. Setup +7.1 ps at SS,
  hold +4.3 ps at FF, routing clean, VDD drop 1.42%;
  runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- Own checks all pass: scan shift at both levels, four-state, flat timing,
  targets, UPF (the project's own reader of the supply lines stands in for
  the tool), the hand-off SDC check and its broken cases, and the power cut.
  See runs/own_checks.rst.

Release 1.1 (commit 4161f76, bank route run 14, top run 17) is superseded.

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 15 and top run
19, bench figures from their function checks, own-check figures from
`make -j3 own-checks` on the same build folder. Figures that rest on the
typical-only macro views are estimates. `.ci/run` passed on clean checkouts
of 4161f76 (release 1.1), 6098088 (release 1.2), 8d54b01 (its records) and
ae224ad (the latency survey and its documents) with an empty HOME (7 of 7
steps).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles for every ID | **missed**: in the latency run's own tables, 32 cycles at 90% load (101 of 900 IDs over 15), 17 at 75% (2 of 750), 13 at 60% (none of 600), and 17 on crafted late keys at any load; these are the worst of those tables only: the same run with seeds 3 to 42 gave 31 to 118 cycles at 90%, 15 to 25 at 75% and 12 to 15 at 60%, and tables at 60% with 3,000 misses drawn gave 16 cycles for 1 miss of 30,000 (runs/latency_survey.rst); each repeat of a run in consecutive beats takes 2 cycles more than its first copy, a lane 1 repeat of lane 0 in the same beat that meets another result 3 more, and repeats in both lanes up to a cycle more again, so repeats of keys in rows 2 to 5 can take 16 to 18 cycles (Interface specification, Rewrite latency; runs/latency_survey.rst); listed in signoff/pending | bench `latency`, `make latency-survey` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +17.8 ps (the same database as runs 13 and 14) | bank sign-off |
| Bank hold | 0 ps or better | +4.7 ps at FF, +12.6 ps at TT, +20.2 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +7.1 ps | top sign-off |
| Top hold | 0 ps or better | +4.3 ps at FF, +12.0 ps at TT, +12.1 ps at SS (the bank views derated 0.88 early, F39) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 16,986 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,748 synthesized, 29,671 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 7.4%, whole design 6.9% of 97,615 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 25.8 ps at FF, bank 1 after the top | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.41%; top VDD 1.42% (10.0 mV), VSS 1.32%, VDD_DICT 1.22% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +4.2 ps (func at SS), hold +4.7 ps (func at FF); across a bank boundary setup +79.6 ps at SS, hold +9.1 ps at FF | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 29.0 ps, top 25.2 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 47.8 ps, top 38.8 ps | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.3 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks, and `--release`); **top SIGNOFF OPEN** (28 checks pass, `goals` open on the latency) | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Hand-off SDC read alone | every port and register constrained, port delays as the project's | PASS at both levels and modes (within 0.05 ps, `check_setup` clean); 4 broken cases fail | `make handoff`, `make check-handoff-sdc-cases` |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (33 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is open


- **The rewrite latency requirement is missed.** A lookup reads one row a
  cycle, and the stash holds keys within row 5 only until it is full, so late
  keys and misses along six or more full rows take longer than 15 cycles, as
  do some repeats of keys in rows 2 to 5, since a repeat waits for its first
  copy's result and each repeat of a run in consecutive beats takes 2 cycles
  more than its first copy (Interface specification, Rewrite latency; Design
  plan, Rate and latency). The latency run's own tables give 32 cycles at 90%
  table load, 17 at 75% and 13 at 60%, and 17 on crafted late keys at any load;
  the same run with other seeds gives up to 118 cycles at 90% and 25 at 75%,
  and a miss of 16 cycles at 60% (runs/latency_survey.rst). It is listed in
  signoff/pending, and it is why the top is not signed off.
- The UPF supply lines are read by no installed tool (pending `upf`; OpenROAD
  26Q2's `read_upf` still stops at `create_supply_port`, last tried on
  28 December 2026); the project's own reader stands in.
- Margins that remain small: the top's hold +4.3 ps at FF in sign-off; top
  setup +7.1 ps at SS; flat timing setup +4.2 ps; the clock insertion across
  levels 25.8 ps of 30 at FF (the banks late).
- Four top nets keep an M2 wire end under 10 DEF units after two reroutes
  (the bank has none). The GDS keeps them, and LVS passes.
- The final stage's marker reroute (F37) has not yet had a marker to act on
  inside a build.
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
