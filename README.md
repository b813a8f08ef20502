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

![Routed top level of top run 17, release 1.1: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

Release 1.1 is commit 4161f76: bank route run 14 and top run 17
(runs/runs.rst), made by one `make -j3 signoff SIGNOFF_FLAGS="--record -j
12" RELEASE=1.1` in a fresh clone with an empty build folder, started once
and not stopped, every layout stage at eight threads (23:04 to 01:57 UTC,
2 h 53 min: layout and views of both levels 1 h 48 min, hand-off 2 min,
the two sign-off runs 22 min, the own checks side by side 41 min), and
then `signoff run --release` at each level with its own output folder.
**Release 1.1 is signed off: SIGNOFF PASS at both levels, and SIGNOFF PASS
with `--release` at both levels.**

- Bank (route run 14): SIGNOFF PASS, 28 checks passing, and SIGNOFF PASS
  with `--release` (29 checks). Setup +17.8 ps at SS, hold +4.7 ps at FF,
  port skew 29.0 ps, register clock spread 45.1 ps at SS.
- Top (run 17): SIGNOFF PASS, 29 checks passing, `levels` and `lock`
  included, and SIGNOFF PASS with `--release` (30 checks). Setup +7.1 ps at
  SS, hold +2.6 ps at FF, routing clean, VDD drop 1.76%;
  runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- Own checks, from the same make, all pass: scan shift at both levels,
  four-state, flat timing (hold +4.3 ps, +9.5 ps across a bank boundary),
  targets (clock insertion across levels 15.0 ps of 30), UPF (the project's
  own reader of the supply lines stands in for the tool), the hand-off SDC
  check and its broken cases, and the power cut. See runs/own_checks.rst.
- A second build of the same commit, side by side, gave every one of the 51
  stage files of both levels byte for byte, and so did a third in a clone at
  a longer path (runs/repeatability.rst).

The first commit named release 1.1, 086e37d (bank route run 13, top run 15),
was not signed off: its top failed `routing` on one router marker and the
targets check on the clock insertion across levels. Commit 4161f76 adds the
fixed environment of the stage sessions (Design review F36), the top's
clock balance aim (F38), the final stage's reroute of router markers (F37)
and the bank views' early derate in the top SDCs (F39). The commits after
4161f76 change only run records, pictures, documents and the pending list.

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 14 and top run
17, bench figures from their function checks, own-check figures from the
same make's own-check step. Figures that rest on the typical-only macro views
are estimates. `.ci/run` passed on clean checkouts of 086e37d, 0124820,
487767d, 4161f76 (the release commit) and 83c7870 with an empty HOME (7
of 7 steps).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +17.8 ps (the same database as run 13) | bank sign-off |
| Bank hold | 0 ps or better | +4.7 ps at FF, +12.6 ps at TT, +20.2 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +7.1 ps (run 15: +5.8 ps) | top sign-off |
| Top hold | 0 ps or better | +2.6 ps at FF, +6.8 ps at TT, +10.0 ps at SS (the bank views derated 0.88 early, F39) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 16,986 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,210 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 7.7%, whole design 7.0% of 97,154 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 15.0 ps at SS, bank 3 (run 15: 31.2 ps) | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.41%; top VDD 1.76% (12.3 mV), VSS 1.41%, VDD_DICT 1.22% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +9.2 ps (func at SS), hold +4.3 ps (scan shift at FF); across a bank boundary setup +42.4 ps at SS, hold +9.5 ps at FF | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 29.0 ps, top 25.8 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 47.8 ps, top 33.6 ps (38.1 ps in the flow's reading, worst over its corners) | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.4 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks); both pass `--release` | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Hand-off SDC read alone | every port and register constrained, port delays as the project's | PASS at both levels and modes (within 0.05 ps, `check_setup` clean); 4 broken cases fail | `make handoff`, `make check-handoff-sdc-cases` |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (39 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed for release 1.1 (since the run of 9b495d8, bank route run 12 and top
run 14):

- Repeatable builds (Design review F33, F34, F36): mirroring runs in a
  session of its own, the GDS has no time stamps, and every stage session
  runs in a fixed environment. Two clean builds of 4161f76, side by side
  with make command lines of different sizes, gave all 51 stage files of
  both levels byte for byte.
- The bank's register clock spread (F35): the macro trunk's feed buffer took
  it from 64.7 to 45.1 ps at SS, and port skew from 37.1 to 29.0 ps.
- The hand-off SDC stands alone: written from the final database with the
  reference pin named, read back by OpenSTA from the hand-off folder alone,
  and published only on a pass. The scan shift SDC holds `scan_en` on its
  tree's pins, so that OpenSTA clocks the registers behind clock gates.
- UPF: the project's own reader checks the supply lines against the final
  layouts, so `check-upf` passes; the `upf` row stays, as no installed tool
  reads those lines, and says what the reader does not check.
- The top's router marker of 086e37d (F37): the final stage reroutes the
  nets around any marker that the closing ECO leaves. Top run 17 had none
  to reroute, so this reroute has still not acted inside a build.
- Clock insertion across levels (F38): 15.0 ps in the release build, where
  086e37d had 31.2 ps.
- Hold across a bank boundary (F39): the bank views' single clock-to-output
  arc is the bank's latest path, so the top SDCs derate the views 0.88
  early; flat timing then passes with +9.5 ps across the boundary.

Open:

- The UPF supply lines are read by no installed tool (pending `upf`); the
  project's own reader stands in.
- Margins that remain small: top VDD drop 1.76% of 1.8%; the top's hold
  +2.6 ps at FF in sign-off; flat timing hold +4.3 ps; top setup +7.1 ps at
  SS.
- Three top nets keep an M2 wire end under 10 DEF units after two reroutes
  (the bank has none). The GDS keeps them, and LVS passes.
- The bank views' SPEF files are one extraction for all three corners, as
  the kit has one set of extraction rules (doc/integration.rst).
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
| `scripts/` | CI runner, the floorplan and scan check, the own checks, the hand-off collector and the IR map |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Design plan, interface specification, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
