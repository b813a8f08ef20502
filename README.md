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
figure. The bank's router now runs four passes and leaves 37 markers, and the
bank misses setup by 30.1 ps at SS. The top's router ran its first pass only
(13,413 markers), and the top misses setup by 106.6 ps at SS. The RTL is
frozen at commit 4f83c8d (doc/plan.rst, RTL freeze).

## Targets and measured figures

Bench and CI figures come from a clean checkout of c5cf577 (`.ci/run` with
an empty HOME, all seven steps passing in about 18 minutes). Bank layout figures come from bank
route run 3 (runs/dict_bank_route.rst) and its sign-off run; top layout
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
| Bank setup at SS, routed and extracted | 0 ps or better | -30.1 ps (TNS -372 ps) | bank sign-off |
| Bank hold, routed and extracted | 0 ps or better | -0.8 ps at `scan_in[0]` (no port buffer) | bank sign-off |
| Bank router markers | none | 37 after four passes; 30 in sign-off's check, 2 shorts | bank `route` stage, sign-off |
| Top setup at SS | 0 ps or better | -106.6 ps (TNS -47.0 ns) | top sign-off |
| Top hold | 0 ps or better | -33.7 ps at FF, 354 endpoints (134 from input ports, the worst among them; 220 from registers) | top sign-off |
| Top router markers | none | 13,413 after the first pass; 753 shorts in LVS | top `route` stage, sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 13,954 synthesized, 15,721 routed | bank synthesis and `final` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,450 synthesized, 29,867 routed | top sign-off, `final` stage |
| SLVT share | at most 32% | bank 5.7%, top 9.4% | Vt reports |
| Bank utilization | 53% | 52% (routed) | bank `final` stage |
| Channels between banks | at most 10 um | 10.002 um after the route stage moved the banks onto the M5 tracks (10 um in the floorplan) | `make check-targets` |
| Bank clock | macros about 80 ps ahead of the registers | 62 to 73 ps ahead, register insertion 260 ps, spread 112 ps at SS | bank `route` stage |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.73% on VDD_DICT, 0.70% on VSS; top 3.90% on VSS, 3.74% on VDD | sign-off at both levels |
| Bank power on the workload, TT | none (for IR) | 42.5 mW, of which 35.7 mW the five macros | bank sign-off |
| Bank DRC, LVS | clean | DRC clean on the deck's 46 sampled windows of 228; 2 shorts | bank sign-off |
| Top DRC, LVS | clean | 728 DRC markers on 231 sampled windows of 1,152; 753 shorts | top sign-off |
| Clock insertion across levels (own check) | at most 30 ps | 149.7 ps (bank registers late) | `make check-targets` on both routed levels |
| Sign-off at both levels | SIGNOFF PASS | bank: SIGNOFF OPEN, routing, lvs, slack, clocks, electrical and ir open, 21 checks pass; top: 18 checks pass, 11 fail (gatesim, structure before its `[[allow]]` entry, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels) | signoff/pending, runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, coverage, mutants) at both levels, the bank flow to global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order). It has not run from end to end in one go: the bank's ECO stage was stopped in its router and the top's was not run, and the recorded databases took their routed stage as the ECO stage's output (see Open items) |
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

- ECO at both levels. The bank's ECO stage (port buffers, slew repair, setup
  and hold) repaired timing to +0.04 ps setup and +6.3 ps hold, but its router
  was still in its first pass after 47 minutes and was stopped; the final
  databases of both levels are copies of their routed databases. A
  metal-only round that keeps the other wires is the next step.
- Top routing: the router ran its first pass only (13,413 markers, 753 shorts
  in LVS). The bank showed that later passes converge once the fill goes in
  after the router (8,019, 1,088, 817, 37 markers); the top still places its
  fill first and stops after one pass.
- Top floorplan: the banks and register files sit up to 0.030 um off the
  top's M5 and M4 tracks, so the route stage moves them onto the tracks
  before routing (runs/id_dict_route.rst, run 4). The floorplan should place
  them there.
- Top timing: setup -106.6 ps at SS, hold -33.7 ps at FF (354 endpoints), port
  skew 85.7 ps (the routed tree spreads 153.7 ps), clock slew 87.4 ps at TT on
  7 register pins, 46 data pins over the 320 ps slew limit.
- Top IR drop 3.9% against 1.8%, worst at the register files under the
  banks.
- Top gate-level simulation stops at time 0 on the bank assertion
  `a_store_behind_head`: the bank's reset comes from a top register, which
  starts random in the gate-level runs, and the bank's assertions check
  whenever `rst_n` is high. The RTL runs and the bank's own gate-level runs
  pass. Not yet changed, since the RTL is frozen.
- The top was placed with the LEF of bank route run 2; the hand-off LEF of
  run 3 differs in its implant-layer obstructions (sign-off `macros`).
- The top's structure check failed in the whole run on 15 outputs that the
  interface fixes (`m_axis_tdata[63:57]`, `m_axis_tkeep[7:0]`); they are now
  listed under `[[allow]]` in signoff/id_dict.toml, and a run of that check
  alone passes.
- Bank: setup -30.1 ps, 30 routing markers, 2 shorts, IR 0.73% against
  0.6%, port skew 73.1 ps at the last flop of chain 0; DRC is clean on the
  deck's sampled windows.
- The bank chain inputs `scan_in[9:8]` sit 420 um from bank 3.
- The UPF (upf/) is written for the top-level owner's tools. No tool on this
  machine reads it in full (OpenROAD's `read_upf` takes a subset without
  supply nets), so it has not been checked by a tool.
- Own checks on the routed netlists of both levels (runs/own_checks.rst):
  scan at both levels, four-state RTL and the power cut pass; flat timing
  (setup -219.8 ps from `scan_in[8]`, hold -67.6 ps into the banks) and the
  targets (clock insertion across levels 149.7 ps, channels 10.002 um after
  the route stage's move onto the tracks) fail. The top's tree was balanced
  to the latency in the bank's views (88.7 ps at SS) instead of the bank's
  register insertion (232 ps).
- Mutant survivors are listed in runs/bench_and_mutants.rst and
  runs/coverage.rst with their reasons.
