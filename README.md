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

![Routed top level of top run 12b: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

The current build is bank route run 10 and top run 12b (runs/runs.rst), made
with the flow of commit 3c7433c. It adds a closing ECO stage at both levels
after the ECO (Design review F28 to F31): it times the ECO's database one
corner and mode a session, as sign-off does, and mends only what that finds.
Both levels give **SIGNOFF PASS** in both modes (`func`, `scan_shift`), and
every own check passes except the UPF check, whose miss lies in the installed
UPF reader (below and in signoff/pending).

How the build was made, plainly: it is not one `make signoff` on a clean
checkout. The build folder is release 1.0's (a clean checkout of 1c13b3c with
07b4873 pulled in; see Release 1.0 in doc/plan.rst). `make` kept every bank
stage up to the ECO, whose inputs had not changed, and ran the bank's closing
ECO and later stages (bank run 10); the bank's views changed, so `make`
rebuilt the top from synthesis (top run 12). After run 12's sign-off, the
top's ECO and closing ECO were changed; the ECO of run 12b was run by hand
with the stage's own script and command line (the stage's input hashes
renewed by `make` first, so that `make` kept its result), beside a `make` of
the bank's views, and `make handoff` then ran the closing ECO, final stage,
GDS and views. Every layout stage ran at eight threads. A repeat of the
bank's closing ECO from copies of its inputs gave a database with the same
SHA-1; the top's stages were not repeated.

- Bank (route run 10): SIGNOFF PASS, 28 checks passing. Setup +15.8 ps at SS,
  hold +5.9 ps at FF (release 1.0: -2.2 ps).
- Top (run 12b): SIGNOFF PASS, 29 checks passing. Setup +4.3 ps at SS, hold
  +4.0 ps at FF. Its first whole run passed every check but `levels`, which
  refused the bank's GDS: `make` had streamed it again after the bank's own
  run, and the stream is not byte-repeatable. The bank's whole run was
  repeated on that GDS (SIGNOFF PASS) and then the top's (SIGNOFF PASS);
  runs/dict_bank_signoff.rst and runs/id_dict_signoff.rst.
- `signoff run --release` on the same build, each level into an output
  folder of its own: bank SIGNOFF PASS (29 checks), top SIGNOFF PASS (30
  checks).
- Own checks: scan shift at both levels, four-state RTL, targets, flat timing
  and the gate-level power cut pass; the UPF check fails (below).

## Targets and measured figures

Layout figures come from the sign-off runs of bank route run 10 and top run
12b, bench figures from their function checks. Figures that rest on the
typical-only macro views are estimates. `.ci/run` passed on a clean checkout
of e6283f4 with an empty HOME (7 of 7 steps, about 23 minutes beside the
sign-off runs); later commits change documents, run records and the pending
list.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +15.8 ps | bank sign-off |
| Bank hold | 0 ps or better | +5.9 ps at FF, +13.4 ps at TT, +22.4 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | +4.3 ps (run 12: -7.7 ps; release 1.0: -1.0 ps) | top sign-off |
| Top hold | 0 ps or better | +4.0 ps at FF, +9.5 ps at TT, +10.4 ps at SS (release 1.0: -5.6 ps at FF) | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 17,072 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,275 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 8.4%, whole design 7.3% of 97,563 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 15.4 ps | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.34%; top VDD 1.64%, VSS 1.18% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW | sign-off |
| Flat timing, both netlists | 0 ps or better | setup +4.3 ps, hold +3.8 ps; across a bank boundary setup +50.5 ps (release 1.0: -3.1 ps), hold +12.3 ps | `make check-flat-timing` |
| Clock port skew | at most 45.5 ps | bank 37.1 ps, top 32.2 ps (run 12: 63.8 ps) | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 49.0 ps, top 45.6 ps | sign-off at both levels |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at either level | `electrical` at both levels |
| Top power over the build pass, TT | none (for IR) | 249.1 mW with the banks | top sign-off |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), both modes | runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Gate-level power cut | no top register unknown, model matched | both passes cut, then 12,288 workload results matched the model (65 min) | `make check-power-cut` |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed since release 1.0:

- Bank hold on `scan_in[0]` (-2.2 ps to +5.9 ps) and the top's input-slice
  hold (-5.6 ps to +4.0 ps): the closing ECO finds them with sign-off's
  one-corner-a-session timing, which the flow's three-corner session misread
  by up to 8 ps on port paths (F28).
- Top setup: the closing ECO swaps the cells of each path under 3 ps to a
  faster flavor in place (F30) and delays a capture register's clock where
  that is not enough (F31).
- Flat timing: the top's reset reached the banks with 202 ps of slew, which
  the bank's views cannot time; a buffer beside each bank's `rst_n` pin
  (F29) took the boundary's setup from -3.1 to +50.5 ps.
- Port skew: the ECO's input-slice leaf delays are held to 30 ps after the
  registers' mean (F31); on run 12 they had put seven output registers 64 ps
  late.
- `levels` at the top, now that the bank passes.

Open:

- The UPF: supply ports, nets and connections, port states and the power
  state table are read by no tool on this machine, so the own UPF check fails
  on both files (pending `upf`, a fault of the installed reader; tried again
  in this session with the installed openroad, whose UPF commands include no
  supply command).
- The build was not made by one `make signoff` on a clean checkout (above).
- Eleven nets of the top and one of the bank keep an M2 wire end under
  10 DEF units after two reroutes. The GDS keeps them, and LVS passes at both
  levels.
- The GDS stream is not byte-repeatable, so a re-stream needs both levels'
  sign-off again for `levels`.
- The closing ECO's margins (4 ps of hold, 3 ps of setup) are thin: sign-off
  read the top at +4.3 and +4.0 ps.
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
