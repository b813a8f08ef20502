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

![Routed bank partition](runs/dict_bank_final.png)

![Routed top level](runs/id_dict_final.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a whole `signoff run` each (runs/dict_bank_signoff.rst,
runs/id_dict_signoff.rst); every miss stands in signoff/pending with its
figure. The bank's ECO round now runs to the end (four router passes, 30
markers), and the bank misses setup by 3.3 ps at SS. The top of that sign-off run (run 4) ran
its router's first pass only (13,413 markers) and misses setup by 106.6 ps
at SS. That pass also showed that the bank's Liberty views had been written
without wire parasitics and that the top's tree was balanced to the wrong
bank latency (doc/design_review.rst, F1 to F5). The top is being rebuilt
with those fixes (runs/id_dict_route.rst, run 5), and the figures below are
those of run 4 unless a row names run 5. The RTL is frozen at commit 4f83c8d
(doc/plan.rst, RTL freeze); the one change since, to simulation-only
assertions, is entry F1 of the Design review.

## Targets and measured figures

Bench and CI figures come from a clean checkout of 537a9f3 (`.ci/run` with
an empty HOME, all seven steps passing in about 15 minutes). Bank layout figures come from the ECO
of bank route run 3 (runs/dict_bank_route.rst) and its sign-off run; top layout
figures from top run 4 (runs/id_dict_route.rst) and its sign-off run. Figures
that rest on the typical-only macro views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | CI, `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 19, bank 30 and 19 | CI, `mutants` |
| Bank setup at SS, routed and extracted | 0 ps or better | -3.3 ps (TNS -6.9 ps) after the ECO round (-30.1 ps before it) | bank sign-off |
| Bank hold, routed and extracted | 0 ps or better | +3.5 ps at FF | bank sign-off |
| Bank router markers | none | 30 after the ECO's four router passes; 23 in sign-off's check, 1 short | bank `eco` stage, sign-off |
| Top setup at SS | 0 ps or better | -106.6 ps (TNS -47.0 ns) | top sign-off |
| Top hold | 0 ps or better | -33.7 ps at FF, 354 endpoints (134 from input ports, the worst among them; 220 from registers) | top sign-off |
| Top router markers | none | 13,413 after the first pass; 753 shorts in LVS | top `route` stage, sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 13,954 synthesized, 15,721 routed | bank synthesis and `final` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,450 synthesized, 29,867 routed | top sign-off, `final` stage |
| SLVT share | at most 32% | bank 5.7%, top 9.4% | Vt reports |
| Bank utilization | 53% | 52% (routed) | bank `final` stage |
| Channels between banks | at most 10 um | 9.954 um in run 5's floorplan (banks on whole M5 pitches); run 4 had 10.002 um after its route stage moved the banks onto the tracks | run 5 `floorplan` stage, `make check-targets` on run 4 |
| Bank clock | macros about 80 ps ahead of the registers | 62 to 73 ps ahead, register insertion 260 ps, spread 112 ps at SS | bank `route` stage |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.73% on VDD_DICT, 0.70% on VSS; top 3.90% on VSS, 3.74% on VDD | sign-off at both levels |
| Bank power on the workload, TT | none (for IR) | 42.5 mW, of which 35.7 mW the five macros | bank sign-off |
| Bank DRC, LVS | clean | DRC clean on the deck's 46 sampled windows of 228; 1 short | bank sign-off |
| Top DRC, LVS | clean | 728 DRC markers on 231 sampled windows of 1,152; 753 shorts | top sign-off |
| Clock insertion across levels (own check) | at most 30 ps | run 4: 149.7 ps (bank registers late); run 5 after the tree, from the views: bank registers 18.7 ps early at SS, 3.5 ps late at FF | `make check-targets` on run 4, run 5 `cts` stage |
| Sign-off at both levels | SIGNOFF PASS | bank (ECO of route run 3): SIGNOFF OPEN, routing, lvs, slack, clocks, electrical and ir open, 21 checks pass; top (run 4): 18 checks pass, 11 fail (gatesim, structure before its `[[allow]]` entry, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels) | signoff/pending, runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Top gate-level runs | every run passes | 22 of 22 on the run-4 netlists with the bank assertions armed by the first reset (F1); 0 of 22 before | `signoff run --only gatesim` at the top |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, coverage, mutants) at both levels, the bank flow to global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order). It has not run from end to end in one go: the top's ECO stage has not run, and the recorded top took its routed stage as the ECO stage's output (see Open items) |
| `make signoff` | `make`, then `signoff run` on the bank and the top, then the own checks |
| `make own-checks` | Scan shift through every chain, four-state RTL run, flat timing, targets, gate-level power cut (runs/own_checks.rst) |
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
| `scripts/` | CI runner, the floorplan and scan check, and the own checks |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Design plan, interface specification, design review |
| `runs/` | Run table, run records and layout pictures |

## Open items

- Top run 5 (runs/id_dict_route.rst) is built with the corrected bank views,
  the banks and register files on the tracks, the tree balanced to the bank
  registers and the stronger strip grid. It reached the clock tree (setup
  -70.3 ps at SS on the two `scan_in[9:8]` paths, hold +9.2 ps), but its
  global route stopped on congestion after 3 h 48 min of repair, with setup
  at -211.6 ps and hold at -114.1 ps into the bank request pins; route, ECO,
  GDS and sign-off did not run. The cause is not yet found.
- ECO. The bank's ECO round ran to the end on route run 3 (setup -30.1 to
  -3.3 ps, hold +3.5 ps, 30 markers after four router passes; with three
  passes it had left 245) and is the bank's recorded final. Its router
  reroutes the whole bank (78 minutes at four threads). The top's recorded
  final (run 4) is still a copy of its routed database, so `make` has not run
  end to end in one go.
- Bank IR drop 0.73% against 0.6%. The bank grid in flow/dict_bank/grid.tcl
  now has M5 straps every 2.7 um (openroad's own static analysis on run 3:
  0.60% to 0.26%). A scratch rebuild with it met setup and hold at global
  route and is routing (runs/dict_bank_route.rst, run 4); the recorded bank
  (run 3) has the 5.4 um straps.
- Top IR drop 3.9% against 1.8% (run 4). Run 5's strip grid (M8 2 um on a
  6 um pitch, M7 each net every 16.2 um) cut the drop by 20 to 30% in
  openroad's own analysis of the run-4 layout, which is not enough; the
  strip has one row of bumps, VDD and VSS 80 um apart.
- Top timing of run 4: setup -106.6 ps at SS, hold -33.7 ps at FF (354
  endpoints), port skew 85.7 ps (the routed tree spreads 153.7 ps, the
  stream output registers late), clock slew 87.4 ps at TT on 7 register pins,
  46 data pins over the 320 ps slew limit.
- The bank's `scan_in[0]` has no port buffer, and its first chain flop lies
  far from the pin, so its view asks 130.5 ps of setup there. With
  `scan_in[9:8]` 420 um away on the west edge, the top misses setup on those
  two paths by 70.3 ps (run 5, clock tree). Sign-off holds `scan_en` low in
  function, but the view has the arc in every mode.
- The top of run 4 was placed with the LEF of bank route run 2; the hand-off
  LEF of run 3 differs in its implant-layer obstructions (sign-off `macros`).
  Run 5 uses run 3's LEF.
- Bank (ECO of route run 3): setup -3.3 ps, 20 pins over the slew limit, 23
  routing markers, 1 short, port skew 72.9 ps at the last flop of chain 0;
  DRC is clean on the deck's sampled windows.
- The UPF (upf/) is written for the top-level owner's tools. No tool on this
  machine reads it in full (OpenROAD's `read_upf` takes a subset without
  supply nets), so it has not been checked by a tool.
- Own checks on the routed netlists of run 4 (runs/own_checks.rst): scan at
  both levels, four-state RTL and the power cut pass; flat timing (setup
  -219.8 ps from `scan_in[8]`, hold -67.6 ps into the banks) and the targets
  (clock insertion across levels 149.7 ps, channels 10.002 um) fail.
- The Design review entries T1, T2 and F1 to F5 have not had a review of
  their own.
- Mutant survivors are listed in runs/bench_and_mutants.rst and
  runs/coverage.rst with their reasons.
