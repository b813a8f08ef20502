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

![Routed bank partition (first router pass)](runs/dict_bank_final.png)

The design is **not signed off**. The bank is routed to GDS with hand-off
views, but its detailed routing stops after the router's first pass and
leaves 8,029 markers, and it misses setup by 31.9 ps at SS. The top is built
through the clock tree and global routing only. The RTL is frozen at commit
4f83c8d (doc/plan.rst, RTL freeze).

## Targets and measured figures

Bench and CI figures come from a clean checkout of d5a1610 (`.ci/run`, all
seven steps passing in about 17 minutes). Bank layout figures come from the
routed run of the working tree after d5a1610, whose flow files are those of
a486456 (runs/dict_bank_route.rst). Top figures come from the global-route
runs of runs/id_dict_route.rst. Figures that rest on the bank's abstract or
on the typical-only macro views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | CI, `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 19, bank 30 and 19 | CI, `mutants` |
| Bank setup at SS, routed and extracted | 0 ps or better | -31.9 ps (TNS -459 ps) | bank `final` stage |
| Bank hold, routed and extracted | 0 ps or better | +3.5 ps | bank `final` stage |
| Bank router markers | none | 8,029 (first pass only) | bank `route` stage |
| Top setup at SS | 0 ps or better | -19.1 ps after the clock tree, -111.3 ps at global route before repair | top runs, not routed |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 13,959 synthesized, 15,721 routed | bank synthesis and `final` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,284 synthesized, 28,716 after the clock tree | top runs |
| SLVT share | at most 32% | bank 5.7%, top 6.4% | Vt reports |
| Bank utilization | 53% | 52% (routed) | bank `final` stage |
| Channels between banks | at most 10 um | 10 um | top floorplan |
| Bank clock | macros about 80 ps ahead of the registers | 63 to 74 ps ahead, register insertion 260 ps, spread 112 ps at SS | bank `final` stage |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.74% on VDD_DICT, 0.71% on VSS; top not run | bank sign-off (runs/dict_bank_signoff.rst) |
| Bank power on the workload, TT | none (for IR) | 42.5 mW, of which 35.7 mW the five macros | bank sign-off |
| Bank DRC, LVS | clean | 96 DRC markers, 369 shorts | bank sign-off |
| Clock insertion across levels (own check) | at most 30 ps | 70.7 ps | `make check-targets` on the routed bank and the top's clock tree |
| Sign-off at both levels | SIGNOFF PASS | bank: slack, clocks, electrical, routing, lvs, drc and ir fail, the rest pass; top: not run beyond CI | signoff/pending, runs/dict_bank_signoff.rst |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, coverage, mutants) at both levels, the bank flow to global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order); the top's routed stages have not yet run through |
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

- The bank's detailed routing stops after the first pass with 8,029 markers
  (mostly M2 end-of-line and spacing), because the second pass ran for over
  an hour at 10% in the first trial. The ECO stage was not run on this
  database, since its repair would start a second detailed route. Setup
  misses by 31.9 ps at SS on the first-match path from `probe_key` through
  the compare OR trees.
- The top is not routed. Its register-file pairs now face away from each
  other, which cleared the global-route detours; repair at global route,
  detailed routing, GDS and the top's sign-off run are the next work. The
  bank chain inputs `scan_in[9:8]` sit 420 um from bank 3 and missed setup by
  28 ps after the trial clock tree.
- The top's bank views for the clock tree come from the bank's global-route
  database, not from the routed bank.
- The UPF (upf/) is written for the top-level owner's tools. No tool on this
  machine reads it in full (OpenROAD's `read_upf` takes a subset without
  supply nets), so it has not been checked by a tool.
- The own checks ran on clock-tree databases only (runs/own_checks.rst): bank
  scan, four-state RTL and all targets but clock insertion across levels
  passed; flat timing, the top scan shift and the power cut need the routed
  top.
- Mutant survivors are listed in runs/bench_and_mutants.rst and
  runs/coverage.rst with their reasons.
