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

![Routed top level of top run 14: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

The current build is bank route run 12 and top run 14 (runs/runs.rst), made
by one `make -j3 signoff SIGNOFF_FLAGS="--record -j 12"` in a fresh clone of
commit 9b495d8 with an empty build folder, started once and not stopped
(4 h 7 min from 07:36 to 11:43 UTC: layout and hand-off views of both
levels 2 h 45 min, the two sign-off runs 25 min, the own checks side by side
57 min). Both levels give
**SIGNOFF PASS** in both modes (`func`, `scan_shift`), and every own check
passes but the UPF check, which stays a `tool:` row (below), so the make
exits with "signoff failed: own-checks".

- Bank (route run 12): SIGNOFF PASS, 28 checks passing. Setup +15.8 ps at
  SS, hold +5.9 ps at FF.
- Top (run 14): SIGNOFF PASS, 29 checks passing, `levels` and `lock`
  included. Setup +6.0 ps at SS, hold +4.1 ps at FF, VDD drop 1.64%;
  runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- `signoff run --release` on the same build, each level into an output
  folder of its own: bank SIGNOFF PASS (29 checks), top SIGNOFF PASS (30
  checks).
- Own checks, from the same make: scan shift at both levels, four-state,
  flat timing, targets and the power cut pass; UPF fails (pending `upf`).
  See the table below and runs/own_checks.rst.
- Runs do not repeat exactly (Design review F33): from the same placement
  database the bank's clock tree stage mirrored 5,545 cells in run 11 and
  5,543 in run 12 (as in run 10), every later stage parted, and the top
  follows the bank's views. Bank run 11 and top run 13, the previous clean
  run, had setup +9.2 and +0.5 ps.

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 12 and top run
14, bench figures from their function checks, own-check figures from the
same make's own-check step. Figures that rest on the typical-only macro views
are estimates. `.ci/run` passed on clean checkouts of 9b495d8 and 4d2b05a
with an empty HOME (7 of 7 steps, beside the layout run and the trials);
commits after 9b495d8 change documents, run records and the pending list
only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +15.8 ps (run 11: +9.2 ps) | bank sign-off |
| Bank hold | 0 ps or better | +5.9 ps at FF, +13.4 ps at TT, +22.4 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +6.0 ps (run 13: +0.5 ps; release 1.0: -1.0 ps) | top sign-off |
| Top hold | 0 ps or better | +4.1 ps at FF, +9.8 ps at TT, +10.9 ps at SS (release 1.0: -5.6 ps at FF) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 17,072 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,275 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 8.3%, whole design 7.3% of 97,563 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 12.2 ps (run 13: 28.2 ps) | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.34%; top VDD 1.64% (run 13: 1.78%), VSS 1.32%, VDD_DICT 1.21% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +6.0 ps, hold +2.0 ps (scan shift at SS; func +4.7 ps); across a bank boundary setup +47.9 ps (release 1.0: -3.1 ps), hold +11.2 ps | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 37.1 ps, top 33.0 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 49.0 ps, top 45.5 ps (59.7 ps at SS in the flow's reading) | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.1 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), both modes, from one make | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (53 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed since release 1.0:

- Bank hold on `scan_in[0]` (-2.2 ps to +5.9 ps in run 10) and the top's
  input-slice hold (-5.6 ps to +4.0 ps in run 12b): the closing ECO finds them with sign-off's
  one-corner-a-session timing, which the flow's three-corner session misread
  by up to 8 ps on port paths (F28).
- Top setup: the closing ECO swaps the cells of each path under 6 ps to a
  faster flavor in place (F30) and delays a capture register's clock where
  that is not enough (F31). Run 13 aimed at 3 ps and only where setup missed,
  and passed by 0.5 ps; run 14, aiming at 6 ps, passed by 6.0 ps.
- One uninterrupted `make signoff` from a clean checkout: bank route run 12
  and top run 14 (above).
- The top ECO's marker round is taken out (Design review F32): it had routed
  358 nets twice on run 13 on markers that only the stage's session held.
  Run 14's ECO router reported no marker, and sign-off's routing check and
  LVS found none.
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
  on both files (pending `upf`, a fault of the installed reader). Run again
  by the make of runs 12 and 14 with the installed openroad, whose UPF
  commands include no supply command, it failed on the same lines. Because of
  this row the make exits with "signoff failed: own-checks".
- Runs do not repeat exactly (Design review F33): the clock tree stage's
  `optimize_mirroring`, run after the stage's other edits in one session,
  mirrored 5,545 cells in one run and 5,543 in another from the same
  placement database, while on the saved database in fresh sessions it
  gives the same result each time. Bank setup was +9.2 ps in run 11 and
  +15.8 ps in run 12, and the top follows the bank's views. The fix (the
  mirroring in a session of its own) waits for the next rebuild.
- Margins that remain small: flat timing hold +2.0 ps in scan shift at SS
  (run 13: +4.4 ps); the top's hold +4.1 ps at FF; the top's register clock
  pin slew 59.7 ps at SS in the flow's reading (sign-off reads 45.5 ps at
  TT, where the 60 ps limit is set); VDD drop 1.64% of 1.8%, at the clock
  buffer of bank 1's bucket buffer key store on the strip's top row; the
  bank's register clock spread 64.7 ps at SS (239.0 to 303.7 ps; bank run 6:
  45.1 ps), where the aim was well under 50 ps; its port skew passes at
  37.1 ps of 45.5.
- Eight nets of the top and one of the bank keep an M2 wire end under 10 DEF
  units after two reroutes. The GDS keeps them, and LVS passes.
- The GDS stream is not byte-repeatable, so a re-stream needs both levels'
  sign-off again for `levels`. The cause is KLayout's time stamps in the GDS
  (Design review F34); writing without them waits for the next rebuild.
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
| `make own-checks` | Scan shift through every chain, four-state RTL run, flat timing, targets, gate-level power cut, the UPF read against the netlists, side by side within make's job slots (runs/own_checks.rst, runs/power_cut.rst) |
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
