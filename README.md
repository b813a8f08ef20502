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

![Routed top level of release 1.0: the four banks along the north edge, the strip of top logic and register files along the south edge](runs/id_dict_final.png)

Release 1.0 is commit 07b4873, whose build inputs the later commits leave
unchanged (they change documents, the pending list and run records). It is
**not signed off**: neither level
gives SIGNOFF PASS, and each miss is listed below and in signoff/pending. The
release run began as one `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean checkout of commit 1c13b3c (bank route run 9, top run 11; runs/runs.rst).
Its bank ECO stopped on a wire end that two reroutes kept; commit 07b4873
streams the bank's GDS with the top's script, which keeps such ends, and was
pulled into the same checkout, and `make signoff` ran again. The stages up to
the bank's route stage, whose inputs had not changed, were kept; the bank's
ECO and every later stage of both levels ran at 07b4873. The commits pulled
after that one change signoff/pending and the documents only. The own checks
were run by their make targets side by side while the top's sign-off ran,
and the release `make` was stopped when it reached them (runs/own_checks.rst).

- Bank (route run 9): SIGNOFF OPEN, 26 checks passing. Open: hold -2.2 ps at
  FF on one endpoint, `scan_in[0]` to the first flop of its chain.
- Top (run 11): SIGNOFF OPEN, 26 checks passing. Open: setup -1.0 ps at SS
  on one endpoint, hold -5.6 ps at FF on 7 input-slice endpoints, and
  `levels` (the bank is open). The sign-off run inside the release `make`
  ended SIGNOFF FAIL only on a pending routing row under which nothing failed
  any more; the row was removed and `signoff run signoff/id_dict.toml
  --record` run again on the same build, with the same figures.
- Own checks: scan shift at both levels, the four-state RTL run and the
  targets pass; the gate-level power cut on the release netlists passes (a cut
  in each pass, then 12,288 workload results matched the model); flat timing
  and the UPF check fail (below).

## Targets and measured figures

Layout figures come from the release run's sign-off at each level, bench
figures from its function checks. Figures that rest on the typical-only macro
views are estimates. `.ci/run` passed on a clean checkout of 8158412 with
an empty HOME (7 of 7 steps, about 16 minutes); later commits change
documents, run records and the pending list.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Build rate at 60% load | at least 1.6 IDs a cycle | 1.815 | bench `workload` |
| Build rate, last third | at least 1.6 IDs a cycle | 1.900 | bench `workload` |
| Rewrite rate | at least 1.6 IDs a cycle | 1.870 | bench `workload` |
| Rewrite latency | at most 15 cycles | 15 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100% at both levels | `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 (one more proved equivalent) and 19, bank 30 and 19 | `mutants` |
| Bank setup at SS | 0 ps or better | +15.8 ps | bank sign-off |
| Bank hold | 0 ps or better | -2.2 ps at FF on 1 endpoint (`scan_in[0]`); +3.5 ps at TT, +14.6 ps at SS | bank sign-off |
| Bank routing, DRC, LVS | clean | no marker, no DRC marker on the deck's 46 sampled windows of 228, no short or open | bank sign-off |
| Top setup at SS | 0 ps or better | -1.0 ps on 1 endpoint (`u_scatter.entry_valid` to `u_repeat_queue.slot_bank`); run 10: -45.8 ps | top sign-off |
| Top hold | 0 ps or better | -5.6 ps at FF on 7 endpoints (`s_axis_tdata` to input-slice registers), -0.06 ps at TT on 1, +6.9 ps at SS | top sign-off |
| Top routing, DRC, LVS | clean | no marker, no DRC marker on the deck's sampled windows, no short or open | top sign-off |
| Bank cells (estimate 21,000) | at most 1.5 x 42,000 synthesized | 14,687 synthesized, 17,070 placed | bank `size`, `placement` |
| Top cells of its own (estimate 15,000) | at most 1.5 x 30,000 synthesized | 24,762 synthesized, 29,071 placed | top `size`, `placement` |
| Outline | bank at most 20,200 um2, top at most 112,000 um2 | 19,995 and 110,570 um2 | `goals` |
| SLVT share | at most 32% | bank 6.8%, top 8.0%, whole design 7.2% of 97,351 cells | `make check-targets` |
| Bank utilization | 53% | 52.8% | `make check-targets` |
| Channels between banks | at most 10 um | 9.95 um | `make check-targets` |
| Clock insertion across levels | at most 30 ps | 17.9 ps | `make check-targets` |
| Static IR drop at peak (the limits' share of 3% at 1.25x peak) | bank 0.6%, top 1.8% | bank 0.34%; top VDD 1.65%, VSS 1.32%, VDD_DICT 1.21% (runs/id_dict_ir.png) | sign-off at both levels, over the build pass |
| Bank power over the build pass, TT | none (for IR) | 43.6 mW (top 249.0 mW with the banks) | sign-off |
| Clock port skew | at most 45.5 ps | bank 37.1 ps, top 26.4 ps | sign-off at both levels |
| Clock slew | at most 60 ps at TT | bank 49.0 ps, top 32.8 ps | sign-off at both levels |
| Data slew | at most 320 ps | bank 289 ps, top 281 ps (worst pins) | `electrical` at both levels |
| Sign-off at both levels | SIGNOFF PASS | bank SIGNOFF OPEN (hold), top SIGNOFF OPEN (setup, hold, `levels`) | signoff/pending, runs/ |
| Gate-level runs | every run passes | 22 of 22 at each level | `gatesim` |

## What is closed and what is open

Closed by the release run, against bank run 8 and top run 10:

- Bank slew: no pin over 320 ps (run 8: 9 pins, worst 560 ps). The ECO buffers
  the nets that the routed parasitics find slow, where they run round the
  macro row (Design review, F23).
- Top setup on the input slice: -45.8 ps to a single miss of -1.0 ps
  elsewhere. The ECO delays the leaves that clock the input slice's misses
  (F26) and routes nothing again after its round (F27).
- Top routing: no marker in sign-off's check; the top's slew misses at FF are
  gone.
- Flat hold across the bank boundary: +10.9 ps at FF (run 10: -1.7 ps), with
  the flow's hold margin on the bank's outputs (F25).

Open:

- Bank hold -2.2 ps at FF on `scan_in[0]` to `saved_key_words[5]`: the flop
  is clocked 54 ps after the registers' mean, from which the port's budget
  counts, behind a clock gate of the row compare.
- Top hold -5.6 ps at FF on 7 paths from `s_axis_tdata` into input-slice
  registers, whose leaves the ECO delayed for setup; its hold repair ran
  before the new clock wires were routed. Top setup -1.0 ps on one path.
  A hold round on the ECO's own extraction, as a scripted stage on the routed
  database, was not made.
- `levels` at the top, while the bank is open.
- Flat timing (own check): setup -3.1 ps at SS from the top's `bank_rst_n`
  register into bank 0's synchronous-reset flops, and hold -5.0 ps on the
  top's input paths as above (signoff/pending, `flat_timing`).
- The UPF: supply ports, nets and connections, port states and the power
  state table are read by no tool on this machine, so the own UPF check fails
  on both files (pending `upf`, a fault of the installed reader; tried again
  in this session with the same result).
- Nine nets of the top and one of the bank keep an M2 wire end under 10 DEF
  units after two reroutes. The GDS keeps them, and LVS passes at both levels.
- `signoff run --release` was not run, since neither level passes.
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
| `make` | Both levels to GDS and the hand-off views in `build/handoff` (GDS, bank LEF, Liberty per corner, netlists, SPEF, SDC, UPF, pin order, and a manifest). The release run was built this way, through `make signoff`, with the one restart described above |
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
