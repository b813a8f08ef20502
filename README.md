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

![Routed top level of top run 13: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

The current build is bank route run 11 and top run 13 (runs/runs.rst), made
by `make -j3 signoff SIGNOFF_FLAGS="--record -j 12"` in a fresh clone with an
empty build folder. Both levels give **SIGNOFF PASS** in both modes (`func`,
`scan_shift`). The top passes setup by 0.5 ps and its VDD drop by 0.02
points, so this build meets the specification with almost no margin there.

How the build was made, plainly:

- The clone was of commit d8cab53. Every bank stage and the top's stages up
  to the route stage ran there, at eight threads each.
- The top's ECO router stopped twice on a pin without an access point and
  then reported 674 markers in its own session. That first try was stopped
  in its closing ECO. A fresh session found no marker in its database (Design
  review F32), but before that was known, commit 0dee850 added a marker
  round to the top's ECO and was pulled into the same clone.
- `make -j3 signoff` was then run again. It kept every stage whose inputs had
  not changed and ran the top's ECO, closing ECO, final stage, GDS, hand-off
  views and both levels' sign-off at 0dee850: bank SIGNOFF PASS with 28
  checks, top SIGNOFF PASS with 29 (`lock` compared, `levels` passing).
- The same command's own-check step runs the checks one after another (about
  80 minutes here). The own checks were also run by hand beside it, on
  netlists written from the same final databases, each with `make
  CHECKS=build/checks_hand ...` (runs/own_checks.rst). The make's own step
  ended at 07:18 with the same results: all pass but the UPF check (a
  `tool:` row), and the make exits with "signoff failed: own-checks".
- The bank's clock tree stage did not repeat bank run 10's database with the
  same inputs and thread count (two cells mirrored differently), so every
  later stage at both levels parted from runs 10 and 12b
  (runs/dict_bank_route.rst, Run 11).

- Bank (route run 11): SIGNOFF PASS, 28 checks passing. Setup +9.2 ps at SS,
  hold +6.4 ps at FF.
- Top (run 13): SIGNOFF PASS, 29 checks passing. Setup +0.5 ps at SS, hold
  +6.0 ps at FF; runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- `signoff run --release` on the same build, each level into an output
  folder of its own: bank SIGNOFF PASS (29 checks), top SIGNOFF PASS (30
  checks).
- Own checks: see the table below and runs/own_checks.rst.

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 11 and top run
13, bench figures from their function checks, own-check figures from the
hand runs on the same build. Figures that rest on the typical-only macro
views are estimates. `.ci/run` passed on a clean checkout of 0dee850 with an
empty HOME (7 of 7 steps, about 24 minutes beside the layout runs); later
commits change documents and run records only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +9.2 ps (run 10: +15.8 ps) | bank sign-off |
| Bank hold | 0 ps or better | +6.4 ps at FF, +13.9 ps at TT, +23.6 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +0.5 ps (run 12b: +4.3 ps; release 1.0: -1.0 ps) | top sign-off |
| Top hold | 0 ps or better | +6.0 ps at FF, +13.8 ps at TT, +20.4 ps at SS (release 1.0: -5.6 ps at FF) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 17,040 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,150 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.7%, top 7.8%, whole design 7.0% of 97,310 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 28.2 ps (banks 2 and 3 early at SS; run 12b: 15.4 ps) | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.35%; top VDD 1.78%, VSS 1.32% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +8.2 ps, hold +4.4 ps; across a bank boundary setup +60.8 ps (release 1.0: -3.1 ps), hold +5.2 ps | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 34.2 ps, top 26.5 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 44.4 ps, top 41.4 ps | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.0 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), both modes | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (58 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed since release 1.0:

- Bank hold on `scan_in[0]` (-2.2 ps to +5.9 ps in run 10) and the top's
  input-slice hold (-5.6 ps to +4.0 ps in run 12b): the closing ECO finds them with sign-off's
  one-corner-a-session timing, which the flow's three-corner session misread
  by up to 8 ps on port paths (F28).
- Top setup: the closing ECO swaps the cells of each path under 3 ps to a
  faster flavor in place (F30) and delays a capture register's clock where
  that is not enough (F31).
- Flat timing: the top's reset reached the banks with 202 ps of slew, which
  the bank's views cannot time; a buffer beside each bank's `rst_n` pin
  (F29) took the boundary's setup from -3.1 to +50.5 ps (run 12b; +60.8 ps
  in run 13).
- Port skew: the ECO's input-slice leaf delays are held to 30 ps after the
  registers' mean (F31); on run 12 they had put seven output registers 64 ps
  late.
- `levels` at the top, now that the bank passes.

Open:

- The UPF: supply ports, nets and connections, port states and the power
  state table are read by no tool on this machine, so the own UPF check fails
  on both files (pending `upf`, a fault of the installed reader). It was tried
  again in this session with the installed openroad, whose UPF commands
  include no supply command, and failed on the same lines.
- The build is not one uninterrupted `make signoff`: the top's ECO onwards
  ran after a pulled commit, and the own checks' figures are from hand runs
  on the same build (above). The make's own-check step then ended with the
  same results: every own check passes except the UPF check, so the make
  exits with "signoff failed: own-checks".
- Margins are thin. Top setup passes by 0.5 ps at SS, after the closing ECO
  swapped 844 cells to faster flavors; the top's VDD drop is 1.78% against
  1.8%, at the clock buffer of bank 1's bucket buffer key store
  (runs/id_dict_ir.png); clock insertion across levels is 28.2 ps against
  30 ps, with banks 2 and 3 early at SS.
- Runs do not always repeat: the bank's clock tree stage gave a different
  database from the same inputs at the same thread count (two cells mirrored
  differently), and the top's setup went from +4.3 ps (run 12b) to +0.5 ps.
- The top ECO's marker round (flow/common/marker_reroute.tcl) reads the
  router's report in the stage's own session, which after the router's
  DRT-1231 stops held 674 markers that a fresh session does not find
  (Design review F32). On run 13 it routed 358 nets twice for nothing; it is
  to count markers in a fresh session, or be taken out.
- Five nets of the top keep an M2 wire end under 10 DEF units after two
  reroutes. The GDS keeps them, and LVS passes.
- The GDS stream is not byte-repeatable, so a re-stream needs both levels'
  sign-off again for `levels`.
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
| `make own-checks` | Scan shift through every chain, four-state RTL run, flat timing, targets, gate-level power cut, the UPF read against the netlists (runs/own_checks.rst, runs/power_cut.rst) |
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
