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

The pictures show bank route run 5 and top run 9 after their ECO stages.

The design is **not signed off**. Both levels were rebuilt from a clean build
folder on a replaced machine, routed to GDS, and each had a whole
`signoff run` (runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst); every
miss stands in signoff/pending with its figure. The bank is route run 5
(runs/dict_bank_route.rst), made by `make bank-grt` and `make bank-views`
from its RTL: its whole run is SIGNOFF OPEN, 21 checks passing. The top is
run 9 (runs/id_dict_route.rst), made by `make top-gds top-image` against the
routed bank's hand-off views: its whole run is SIGNOFF OPEN, 23 checks
passing, with LVS, DRC and the macro views clean and hold met at every
corner; setup (-7.4 ps), IR drop on VDD (2.43%), port skew, clock slew,
slew on 9 pins and 2 routing markers are open. The RTL
is frozen at commit 4f83c8d (doc/plan.rst, RTL freeze); two changes since
have their reasons in the Design review: F1 (simulation-only assertions)
and F7 (bank scan inputs gated with `scan_en`, 0b56bd1).

## Targets and measured figures

Bench and CI figures come from a clean checkout of 4cb3b02 (`.ci/run` with
an empty HOME, all seven steps passing in about 13 minutes). Bank layout
figures come from bank route run 5 and its whole sign-off run, top layout
figures from top run 9 and its whole sign-off run. Figures that rest on the
typical-only macro views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | CI, `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 19, bank 30 and 19 | `mutants` in the whole sign-off runs |
| Bank setup at SS, routed and extracted | 0 ps or better | -9.0 ps (17 endpoints, TNS -71.6 ps) after the ECO (-23.8 ps before it) | bank sign-off |
| Bank hold, routed and extracted | 0 ps or better | passes at every corner (+5.1 ps in the ECO's report) | bank sign-off |
| Bank router markers | none | 307 after the ECO router's retry; 42 in sign-off's check, 6 shorts | bank `eco` stage, sign-off |
| Top setup at SS | 0 ps or better | -7.4 ps (3 endpoints, TNS -18.2 ps), `u_result_merge.queue_read` to `m_axis_tdata` | top sign-off |
| Top hold | 0 ps or better | passes at every corner (+4.5 ps at FF) | top sign-off |
| Top router markers | none | 2 after the ECO's router (3 after the route stage); 2 in sign-off's check, no shorts | top `eco` stage, sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,692 synthesized, 17,139 routed | bank synthesis and `final` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,774 synthesized, 29,376 routed | top synthesis, `final` stage |
| SLVT share | at most 32% | bank 6.1%, top 7.8% | Vt reports of the `final` stages |
| Bank utilization | 53% | 52.8% (routed) | `make check-targets` on bank run 5 |
| Channels between banks | at most 10 um | 9.95 um (banks on whole M5 pitches) | `make check-targets` on top run 9 |
| Clock insertion across levels | at most 30 ps | 25.8 ps at FF (bank 2's registers late; 12.6 ps at SS) | `make check-targets` on top run 9 and bank run 5 |
| Bank clock | macros about 80 ps ahead of the registers | 64 to 76 ps ahead, register insertion 262 ps, spread 127 ps at SS | bank `eco` stage |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.32% on VDD_DICT, 0.29% on VSS; top 2.43% on VDD at bank 0's west register file (VSS 1.36% and VDD_DICT 1.20% pass) | sign-off at both levels |
| Bank power on the workload, TT | none (for IR) | 43.0 mW | bank sign-off |
| Bank DRC, LVS | clean | 1 DRC marker (V4 spacing) on the deck's 46 sampled windows of 228; 6 shorts | bank sign-off |
| Top DRC, LVS | clean | clean (no marker on the deck's 231 sampled windows of 1,152; no short) | top sign-off |
| Clock port skew | at most 45.5 ps | bank 98.7 ps (one register behind a far clock gate); top 47.8 ps at SS (1 of 456 port registers) | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 38.5 ps; top 65.0 ps (10 of 4,779 pins) | sign-off at both levels |
| Sign-off at both levels | SIGNOFF PASS | bank (run 5): SIGNOFF OPEN, 21 passing; top (run 9): SIGNOFF OPEN, 23 passing | signoff/pending, runs/dict_bank_signoff.rst, runs/id_dict_signoff.rst |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` in each whole run |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | Function checks (lock, design, bench, coverage, mutants) at both levels, the bank flow to global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order). Both recorded levels were built this way from a clean build folder, one level at a time (bank run 5, top run 9); `make` has not run end to end in one go |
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

- Top run 9: setup -7.4 ps at SS on 3 endpoints (`u_result_merge.queue_read`
  to `m_axis_tdata`), clock port skew 47.8 ps on one register
  (`m_axis_tdata[42]`), 10 register clock pins over 60 ps of slew at TT
  (65.0 ps), 9 data pins over the 320 ps slew limit, and 2 routing markers
  (M4 end-of-line keep-out) that the ECO's router left.
- Top IR drop on VDD is 2.43% against 1.8%, at bank 0's west register file.
  Run 9 turned the strip's bump phase to mend run 8's 1.88% on VSS there
  (now 1.36%), which left that register file 40 um from the nearest VDD
  bump (Design review, F12). With one row of bumps on a 40 um pitch, the
  register file at the strip's west end cannot have a bump of each rail
  within 20 um, so the fix is likely to need more strap metal there or a
  register file moved east; neither has been tried. The bump nets set only
  sign-off's feed points: every pad has M9 straps of all three nets.
- Bank: setup -9.0 ps, one port register 98.7 ps late behind a clock gate
  that the tree hung 43 um from its leaf (port skew), 4 pins over the slew
  limit, 42 routing markers, 6 shorts, 1 DRC marker. The ECO's clock buffer
  mended that gate's clock slew but not its late branch. A trial with
  sixteen router passes cleaned the route stage (4 markers) but not the ECO
  (235); a second trial that cleared the clock trees' non-default rules
  before the ECO's router left only those 4 (runs/dict_bank_route.rst).
  Neither is in the bank's flow yet, since each needs a rebuild of both
  levels.
- The top is open at `levels` while the bank's whole run is OPEN.
- Runs do not repeat across machines: bank run 5 had run 4's inputs and
  thread count and parted from it at the clock tree.
- The UPF (upf/) is written for the top-level owner's tools. No tool on this
  machine reads it in full (OpenROAD's `read_upf` takes a subset without
  supply nets), so the own UPF check fails on both files (pending `upf`).
- Own checks on the netlists of bank run 5 and top run 9
  (runs/own_checks.rst): scan through every chain at both levels, the
  four-state RTL run, the targets (clock insertion across levels 25.8 ps)
  and the gate-level power cut pass; flat timing fails on the bank's own
  setup miss (-9.0 ps; across a bank boundary setup and hold pass), and the
  UPF check fails.
- The Design review entries T1, T2 and F1 to F13 have not had a review of
  their own.
- Mutant survivors are listed in runs/bench_and_mutants.rst and
  runs/coverage.rst with their reasons.
