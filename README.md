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

![Placed bank partition](runs/dict_bank_place.png)

The design is **not signed off**. This is the trial netlist: both levels are
placed at 909 ps, the bank 0.9 ps and the top 12.3 ps short of setup at SS. Clock trees, routing, GDS and the full `signoff run` are the
next milestone (see Open items).

## Targets and measured figures

The flow and bench figures come from a clean checkout of commit ea0ecb6
(CI's steps and `make top-place`); runs/runs.rst has the table and the
records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload`, `FIGURE build_ids_per_cycle` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Bank setup slack at SS, placed | -45 ps or better (trial goal), 0 at sign-off | -0.9 ps | bank placement run |
| Top setup slack at SS, placed | -45 ps or better (trial goal), 0 at sign-off | -12.3 ps (TNS -228 ps) | top placement run |
| Bank cells (estimate 21,000, `TRACKER_DEPTH` 24) | at most 42,000 synthesized | 13,959 synthesized, 14,185 placed | bank synthesis and placement |
| Top cells of its own (estimate 15,000) | at most 30,000 synthesized | 24,284 synthesized, 26,580 placed | top synthesis and placement |
| SLVT share | at most 32% | bank 4.9%, top 8.3% | placement Vt reports |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 18, bank 30 and 19 | CI mutant runs |
| Bank utilization | 53% | 51% placed | bank placement |
| Channels between banks | at most 10 um | 10 um (floorplan) | top floorplan |
| Static IR drop at 1.25x peak | at most 3% | not yet measured | needs a routed grid |
| Sign-off at both levels | SIGNOFF PASS | not run in full | see Open items |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, mutants) at both levels, the bank flow to global placement with its checks, the floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels through detailed placement, and the bank abstract for the top |
| `make bank-place`, `make top-place` | One level through detailed placement |
| `make bank-abstract` | The bank's LEF and one Liberty file a corner, each corner in its own session |

Build output goes to `build/`, which can be a link to a scratch disk. Each
stage saves a database and reruns only when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `bank/` the partition, `top/` the top level |
| `models/` | The project's simulation models of the two macro kinds |
| `model/` | Reference model (Python) |
| `tests/` | Case generator and the generated case files |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `scan_shift`) |
| `synth/`, `flow/` | Synthesis script and the Tcl flow library, one folder a level |
| `scripts/` | CI runner and the floorplan and scan check |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Design plan, interface specification, design review |
| `runs/` | Run table, run records and layout pictures |

## Open items

- Clock trees, routing, GDS, hand-off views and the full `signoff run` at
  both levels are not done. No IR drop, DRC, LVS, antenna or extracted timing
  figure exists yet.
- The top misses setup at placement by 12.3 ps on paths from the
  `pwr_iso_en` pin to registers in the middle of the strip (see
  runs/top_place_trial.rst); the fix belongs in the RTL.
- Mutant survivors are listed in runs/bench_and_mutants.rst with their
  reasons. One (a tracker park term, second draw) is a miss of the bench.
- Coverage is not yet in CI; it starts at RTL freeze.
- The bank's compare logic does not yet gather in the channel between the
  first pair of key macros (see the bank placement record); routing may show
  congestion in the compare channels.
- UPF, the gate-level power-cut simulation, the scan shift simulation and the
  project's own flat timing and target scripts belong to the next milestone.
