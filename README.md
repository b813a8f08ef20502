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

![Routed top level of top run 15, release 1.1: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

Release 1.1 is commit 086e37d: bank route run 13 and top run 15
(runs/runs.rst), made by one `make -j3 signoff SIGNOFF_FLAGS="--record -j
12" RELEASE=1.1` in a fresh clone with an empty build folder, started once
and not stopped (2 h 28 min from 17:40 to 20:07 UTC: layout and views of
both levels 1 h 28 min, hand-off 5 min, the two sign-off runs 18 min, the own
checks side by side 37 min). **Release 1.1 is not signed off.**

- Bank (route run 13): SIGNOFF PASS, 28 checks passing, and SIGNOFF PASS
  with `--release` (29). Setup +17.8 ps at SS, hold +4.7 ps at FF, port skew
  29.0 ps, register clock spread 45.1 ps at SS (run 12: 64.7 ps).
- Top (run 15): SIGNOFF FAIL on one check alone, `routing`: one router
  marker, an M4 end-of-line keep-out at the west edge of one register file
  (Design review F37, pending `id_dict:routing`). Every other check passes,
  `levels` and `lock` included, and `--release` fails on the same check
  alone (29 passing). Setup +5.8 ps at SS, hold +4.1 ps at FF, VDD drop
  1.76%; runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- Own checks, from the same make: scan shift at both levels, four-state,
  flat timing, UPF (the project's own reader of the supply lines stands in
  for the tool), the hand-off SDC check and its broken cases and the power
  cut pass. Targets fails on the clock insertion across levels, 31.2 ps of
  30 (F38, pending `targets`). See runs/own_checks.rst.
- A second build of the same commit, side by side, repeats every bank file
  and the top up to placement, and parts at the top's clock tree stage,
  because the tools' results follow the size of the process environment
  (F36, runs/repeatability.rst, pending `repeatability`).

The commits after 086e37d change documents, run records and the pending
list, the IR map's drawing (scripts/ir_map.py) and the stage hash listing,
and for the next build the stage sessions' environment (F36), the top's
clock balance aim (F38) and the final stage's reroute of router markers
(F37). Top run 16 tried those three on the release build's bank (below); no
clean build has them yet.

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 13 and top run
15, bench figures from their function checks, own-check figures from the
same make's own-check step. Figures that rest on the typical-only macro views
are estimates. `.ci/run` passed on clean checkouts of 086e37d, 0124820 and
487767d with an empty HOME (7 of 7 steps).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +17.8 ps (run 12: +15.8 ps) | bank sign-off |
| Bank hold | 0 ps or better | +4.7 ps at FF, +12.6 ps at TT, +20.2 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +5.8 ps (run 14: +6.0 ps) | top sign-off |
| Top hold | 0 ps or better | +4.1 ps at FF, +11.8 ps at TT, +20.5 ps at SS | top sign-off |
| Top routing, DRC, LVS | clean | **one router marker** (M4 end-of-line keep-out); no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 16,986 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,395 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 7.1%, whole design 6.9% of 97,339 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | **31.2 ps** at SS, bank 1 (run 14: 12.2 ps) | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.41%; top VDD 1.76% (12.3 mV), VSS 1.40%, VDD_DICT 1.22% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +5.7 ps, hold +2.3 ps (func at FF); across a bank boundary setup +6.1 ps at SS, hold +13.4 ps | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 29.0 ps, top 24.3 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 47.8 ps, top 31.8 ps (35.9 ps in the flow's reading, worst over its corners) | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.4 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks); top **SIGNOFF FAIL** on `routing` (28 checks passing) | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Hand-off SDC read alone | every port and register constrained, port delays as the project's | PASS at both levels and modes (within 0.05 ps, `check_setup` clean); 4 broken cases fail | `make handoff`, `make check-handoff-sdc-cases` |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (35 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed since the run of 9b495d8 (bank route run 12, top run 14):

- Repeatable mirroring (Design review F33): placement and clock tree stages
  mirror in a session of their own; two runs of each gave byte-equal
  databases, and the second build of 086e37d repeated every bank stage.
- Repeatable GDS (F34): no time stamps; both builds' bank GDS are equal.
- The bank's register clock spread (F35): the macro trunk's feed buffer took
  it from 64.7 to 45.1 ps at SS, and port skew from 37.1 to 29.0 ps.
- The hand-off SDC stands alone: written from the final database with the
  reference pin named, read back by OpenSTA from the hand-off folder alone,
  and published only on a pass. The scan shift SDC now holds `scan_en` on
  its tree's pins, so that OpenSTA clocks the registers behind clock gates.
- UPF: the project's own reader checks the supply lines against the final
  layouts, so `check-upf` passes; the `upf` row stays, as no installed tool
  reads those lines, and says what the reader does not check.
- The IR map names its rails and gives its scale in mV.

Open:

- Top run 16 tried the three changes made after the release build on a copy
  of its build folder, with the bank kept (runs/id_dict_route.rst, Run 16):
  the top's sign-off passes every check, routing clean, and targets passes
  (13.2 ps), but flat timing fails on hold across a bank boundary, -3.7 ps at
  SS (pending `flat-timing`). It is not a clean build.
- The top's routing marker in the release build (F37): both builds of
  086e37d keep one M4 end-of-line keep-out between two register file
  outputs. Routing the 42 nets on that macro edge again removed it on a copy
  of the release database, and the final stage now does so; run 16 had no
  marker to repair.
- Clock insertion across levels, 31.2 ps in the release build (F38). The
  top's balance now aims the banks' registers 13.6 ps after its own (13.2 ps
  in run 16).
- Repeatability of the top (F36). The stage sessions now run in a fixed
  environment; two runs of the top's clock tree stage under different outer
  environments then gave one database, but no full build has run so, and a
  checkout at a path of another length was not tried.
- Margins that remain small: top VDD drop 1.76% of 1.8%; flat timing hold
  +2.3 ps; the top's hold +4.1 ps at FF; setup across a bank boundary +6.1
  ps at SS (run 14: +47.9 ps), with the banks' registers early.
- Four top nets keep an M2 wire end under 10 DEF units after two reroutes
  (the bank now has none). The GDS keeps them, and LVS passes.
- The UPF supply lines are read by no installed tool (pending `upf`); the
  project's own reader stands in.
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
