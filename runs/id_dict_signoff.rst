Top sign-off on the routed database
===================================

Whole run on top run 9
----------------------

The routed top of run 9 (runs/id_dict_route.rst), built by ``make`` against
the hand-off views of bank route run 5 and with its GDS merged in, went
through two whole runs, ``signoff run signoff/id_dict.toml --record``, from
the working tree after 584968e, after the bank's recorded whole run
(runs/dict_bank_signoff.rst), whose report its levels check read. The first
(``-j 11``, about 17 minutes) ended SIGNOFF FAIL only because the pending
rows ``id_dict:macros``, ``id_dict:lvs`` and ``id_dict:drc`` had nothing left
to fail under; those rows were removed and the others brought to run 9's
figures. The second (``-j 8``, ``--out build/signoff/id_dict_run9``, about
22 minutes, beside the own checks) gave the verdict below and the same
figures, which replaced the top's in runs/signoff.csv. The own checks read
the first run's exported netlist and SPEF.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
slack           open      setup -7.4 ps at SS (3 of 10,500 endpoints, -18.2 ps in all); hold
                          passes at every corner (+4.5 ps at FF, +20.6 ps at SS)
clocks          open      port skew 47.8 ps at SS (1 of 456 port registers); clock slew
                          65.0 ps at TT (10 of 4,779 pins)
electrical      open      9 pins over the 320 ps slew limit at SS (worst 401 ps), 6 at TT and FF
routing         open      2 markers (M4 end-of-line keep-out), no shorts, no opens
ir              open      2.43% on VDD (limit 1.8%) at bank 0's west register file; VSS
                          1.36%, VDD_DICT 1.20%
levels          open      the bank's whole run is OPEN
macros          pass      the routed bank's LEF and Liberty views
lvs             pass      no shorts or opens (metal and vias traced to the cells' pins)
drc             pass      no marker on the deck's 231 sampled windows of 1,152
gatesim         pass      22 of 22
power           pass      247.5 mW at TT on the workload run
==============  ========  ==================================================================

The other checks passed as well (lock, placement, size, structure, design,
equiv, crossings, parasitics, corners, grid, exceptions, constrained, sdc,
bench, coverage, mutants with 29 of 30 and 19 of 20, goals).

.. code-block:: text

   SIGNOFF OPEN id_dict (not signed off): 23 passed; open: routing, ir, slack, clocks, electrical, levels
   slack | setup/func/SS | -0.007405 ns, u_result_merge.queue_read[1][1]$_SDFFCE_PN0P_/QN to m_axis_tdata[46]$_SDFFE_PP0P_/D; 3 of 10500 endpoints miss
   clocks | port_skew/func/SS/clk | 0.04776 ns (at most 0.04545), m_axis_tdata[42]$_DFFE_PP_/CLK at 0.4981, mean 0.4503
   clocks | slew/func/TT | 65.021 ps (at most 60), u_offset_sum.prefix_sum[0][39]$_DFF_P_/CLK; 10 of 4779 pins over
   ir | drop/VDD | 2.4314 % (at most 1.8), 17 mV at g_bank[0].u_bucket_buffer.u_info_store.u_macro (15.142, 28.752)
   routing | rules/Lef58EolKeepOut/M4 | 2, g_bank[1].u_bucket_buffer.info_out[40] and [41] with net7726 at (131.761, 18.80) um

Against run 8's whole run, setup improved from -34.6 to -7.4 ps, hold from
-17.2 ps to a pass, port skew from 65.9 to 47.8 ps, routing markers from
1,128 to 2, LVS from 69 shorts to none and DRC from 128 markers to none; the
``macros`` check passes with the routed bank's views. IR drop got worse:
the turned bump phase mended VSS (1.88% to 1.36%) but left bank 0's west
register file 40 um from a VDD bump, and VDD rose from 1.62% to 2.43%
(Design review, F12). The 10 slow clock pins at TT were not traced to their
leaves; 19 pins had been over 80 ps before the ECO's clock buffers.

Whole run on top run 8
----------------------

The routed top of run 8 (runs/id_dict_route.rst), with the GDS of bank route
run 5 merged into it, went through one whole run, ``signoff run
signoff/id_dict.toml --record -j 12``, from the working tree after 80e5fd8,
in about 16 minutes, the DRC deck most of them. It ran after the bank's
recorded whole run (runs/dict_bank_signoff.rst), whose report its levels
check read. The pending rows of the top then still held run 4's figures;
they were brought to run 8's after the run (the verdict reads only their
keys). Its figures replaced the top's in runs/signoff.csv.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
slack           open      setup -34.6 ps at SS (355 endpoints, -4.14 ns in all); hold -17.2 ps at SS
                          (16 endpoints, from the bank 2 rsp_tag outputs), -9.7 ps at FF (21)
clocks          open      port skew 65.9 ps at SS (50 of 456 port registers); clock slew 67.2 ps
                          at TT on one register
electrical      open      8 pins over the 320 ps slew limit at SS (worst 394 ps)
macros          open      bank LEF of the global-route views: implant-layer obstructions differ
routing         open      1,128 markers in sign-off's check, 1,111 of them at x 250 to 275 um
lvs             open      69 shorts, one of them VDD to VSS
drc             open      128 markers of 8 rules on the deck's 231 sampled windows of 1,152
ir              open      1.88% on VSS (limit 1.8%); VDD 1.62%, VDD_DICT 1.21%
levels          open      the bank's whole run is OPEN
gatesim         pass      22 of 22
power           pass      247.4 mW at TT on the workload run
==============  ========  ==================================================================

The other checks passed as well (lock, placement, size, structure, design,
equiv, crossings, parasitics, corners, grid, exceptions, constrained, sdc,
bench, coverage, rtl, mutants with 29 of 30 and 19 of 20, goals).

.. code-block:: text

   SIGNOFF OPEN id_dict (not signed off): 20 passed; open: macros, routing, ir, drc, lvs, slack, clocks, electrical, levels
   slack | setup/func/SS | -0.034608 ns, g_lane[1].u_id_hash.out_bank[1]$_DFFE_PP_/QN to beat_number[22]$_SDFFE_PP0P_/D; 355 of 10500 endpoints miss
   slack | hold/func/SS | -0.017185 ns, u_bank2/rsp_tag[22] to g_bank[2].u_bank_port.result_tag[22]$_DFF_P_/D; 16 of 10500 endpoints miss
   clocks | port_skew/func/SS/clk | 0.06592 ns (at most 0.04545), u_stream_in.spare_data[10]$_DFFE_PP_/CLK at 0.5817, mean 0.5158
   ir | drop/VSS | 1.8784 % (at most 1.8), 13.1 mV at g_bank[0].u_bucket_buffer.u_info_store.u_macro (15.142, 28.752)

Against run 4's whole run, setup improved from -106.6 to -34.6 ps, IR drop
from 3.90% to 1.88% on VSS (the register file straps of the grid change),
LVS shorts from 753 to 69 and DRC markers from 728 to 128, and gatesim and
structure now pass. The hold misses from the bank outputs are what the
views lead one to expect, though no rebuild has tested it: the top's tree
and ECO used the bank's global-route views, whose register latency is 11 ps
above the routed bank's at SS, so the routed bank launches earlier than the
top allowed for. The worst port-skew register,
``u_stream_in.spare_data[10]``, is one of the two whose clock pin the ECO
gave a buffer: its slew came down and its clock came 66 ps later than the
mean. Nearly all of sign-off's routing markers and every DRC marker sit in
the middle of the strip, between x 247 and 275 um; where the ECO router's
own 2,444 markers lie was not read.

Whole run on top run 4
----------------------

The routed top of top run 4 (runs/id_dict_route.rst), with the GDS of bank
route run 3 merged into it, went through one whole run, ``signoff run
signoff/id_dict.toml --record -j 8``, on the working tree of ec01fb5. It took
33 minutes, the DRC deck 33 of them. The bank's own whole run (runs/dict_bank_signoff.rst)
ran beside it and ended first, so the top's levels check read that run.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
size            pass
design          pass
placement       pass
equiv           pass      final netlist equal to the synthesized one (scan_en = 0)
rtl             pass
crossings       pass
bench           pass
coverage        pass
mutants         pass      one survivor in each draw, both listed in runs/coverage.rst
corners         pass
parasitics      pass
constrained     pass
sdc             pass
exceptions      pass
grid            pass
power           pass
structure       fail      15 outputs that the interface fixes (see below)
slack           fail      setup -106.6 ps at SS (1,339 of 10,508 endpoints, -47.0 ns in all);
                          hold -24.0 ps at SS, -31.9 ps at TT, -33.7 ps at FF (354 endpoints)
clocks          fail      port skew 85.7 ps at SS (limit 45.5 ps, 228 of 454 port
                          registers); clock slew 87.4 ps at TT on 7 register pins (limit 60)
electrical      fail      46 pins over the 320 ps slew limit at SS (worst 464 ps);
                          ``scan_out[0]`` has no port buffer
macros          fail      the bank LEF differs from the one the layout was made with
gatesim         fail      0 of 22: every run stops at time 0 on a bank assertion
lvs             fail      753 shorts
routing         fail      8,881 markers in sign-off's check after the router's first pass
ir              fail      3.90% on VSS and 3.74% on VDD (limit 1.8%); VDD_DICT passes
drc             fail      728 markers of 17 rules on the deck's 231 sampled windows of
                          1,152, most of them M4 bends and spacing and V4 spacing under bank 2
levels          fail      "no run of its own has judged this GDS" (see below)
goals           pass      4 of 4
antenna         n/a       the kit has no antenna rules
==============  ========  ==================================================================

.. code-block:: text

   slack | setup/func/SS | -0.10663 ns, g_lane[0].u_id_hash.out_bank[0]$_DFFE_PP_/QN to beat_number[22]$_SDFFE_PP0P_/D; 1339 of 10508 endpoints miss
   slack | hold/func/FF | -0.033725 ns, s_axis_tdata[83] to u_stream_in.spare_data[83]$_DFFE_PP_/D; 354 of 10508 endpoints miss
   clocks | port_skew/func/SS/clk | 0.085675 ns (at most 0.04545), m_axis_tdata[71]$_DFFE_PP_/CLK at 0.4352, mean 0.3495
   ir | drop/VSS | 3.8991 % (at most 1.8), 27.3 mV at g_bank[0].u_bucket_buffer.u_info_store.u_macro (15.142, 28.752)
   gatesim | synth/test=workload | req_queue.sv:146: Assertion failed in id_dict_tb.dut.u_u_bank0.u_req_queue.a_store_behind_head

What the misses come from
-------------------------

* Structure: synthesis ties ``m_axis_tdata[63:57]`` low and
  ``m_axis_tkeep[7:0]`` high, as the interface specification fixes them (The
  output stream). They are now listed under ``[[allow]]`` in
  signoff/id_dict.toml; the whole run was made before that entry, and a run
  of the structure check alone afterwards, ``--only structure``, passes
  (``--out build/signoff_top/structure``: 7 of 7 items, 15 constant outputs
  listed).
* Slack and clocks: the router ran one pass and no ECO followed. The routed
  tree spreads 153.7 ps at SS against 92.7 ps after the tree. Of the 354
  hold misses at FF, 134 start at input ports (the worst, ``s_axis_tdata``),
  whose delays count from the mean clock arrival, and 220 at registers; hold
  repair at global route had left -22.5 ps (RSZ-0064).
* Gate-level simulation: the bank's reset comes from a top register. In the
  gate-level runs that register starts at a random value (or one), so the
  bank's ``rst_n`` can be high at the first edge, before any reset, and the
  bank's simulation assertions, which check whenever ``rst_n`` is high, fail
  on the random state at time 0. The bank's own gate-level runs, which drive
  ``rst_n`` from a port, pass 22 of 22, and the RTL runs pass. The assertions
  were not changed, since the RTL is frozen; this stays a listed miss until
  they wait for a first reset.
* Macros: the top was placed and routed with the LEF of bank route run 2. The
  bank of run 3 fills after its router, and its LEF now has other
  obstructions on the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and
  others). The pins and the outline are unchanged.
* LVS and routing: the shorts and markers are the router's first pass.
* IR drop: the worst drop is at the register files under the banks, on VDD
  and VSS, which the top's grid reaches only through its M4 and M5 straps in
  the strip.

* Levels: the bank's whole run on the same GDS had ended SIGNOFF FAIL, on a
  pending row under which nothing failed any more, and the top's check did
  not count it. The bank ran whole again once the row was gone (SIGNOFF
  OPEN, 21 checks passed), and a run of the levels check alone
  (``--out build/signoff_top/levels``) then read it: OPEN, since the bank's
  run is open and not passed.

The verdict of the whole run:

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 18 passed; failed: gatesim, structure, macros, routing,
   ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on these netlists are in runs/own_checks.rst.

Top run 10 with bank run 8
--------------------------

``signoff run signoff/id_dict.toml`` (eight jobs, 22 minutes) on top run 10
(runs/id_dict_route.rst) against bank run 8's views. Beside the open items
below it failed only on pending rows under which nothing failed any more
(``ir``, ``clocks``, since removed) and on the run record's setup and wire
length, which were renewed with ``--record --only slack,routing``.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
ir              pass      VDD 1.56% (run 9: 2.43%), VSS 1.32%, VDD_DICT 1.21%; limit 1.8%
clocks          pass      port skew 29.0 ps (run 9: 47.8 ps), clock slew 34.3 ps (65.0 ps)
lvs, drc        pass      no marker, no short
routing         open      1 M4 end-of-line marker at bank 1's bucket buffer pins (run 9: 2)
slack           open      setup -45.8 ps at SS on 17 endpoints, ``s_axis_tvalid`` to
                          ``beat_key``; hold +3.2 ps
electrical      open      8 pins at 321 ps at FF (limit 320 ps)
levels          open      the bank's own run is OPEN
goals           pass      die 110,570 um2 (at most 112,000)
gatesim, bench  pass      22 of 22 gate-level runs with the new reset cases
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 23 passed; failed: ir, clocks, record; open: routing,
   slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The IR map of this run, from sign-off's per-instance voltages, is
runs/id_dict_ir.png (``python3 scripts/ir_map.py --ir build/signoff/id_dict/ir
--sources build/id_dict/power_sources.toml --out runs/id_dict_ir.png``): VDD
above, VSS below, on a scale of 0 to 2.5%, VDD feed points magenta and VSS
black, each register file a larger mark inside its footprint.

Top run 11 with bank run 9: the release run
-------------------------------------------

The release run's ``make signoff`` ran ``signoff run signoff/id_dict.toml
--record`` on top run 11 (runs/id_dict_route.rst) against bank run 9's
views. It ended SIGNOFF FAIL, with routing failed only on the pending row
``id_dict:routing``, under which nothing failed any more: sign-off's routing
check found no marker. The row was removed (commit 8158412's pending list) and
the whole run repeated on the same build with ``--record`` (about 20 minutes):

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           open      setup -1.0 ps at SS on 1 endpoint (run 10: -45.8 ps on 17);
                          hold -5.6 ps at FF on 7 endpoints, -0.06 ps at TT on 1, all from
                          ``s_axis_tdata`` into the input slice; +6.9 ps at SS
routing         pass      no marker, no short, no open (run 10: 1 marker)
electrical      pass      no pin over 320 ps (run 10: 8 pins at 321 ps at FF); worst 281 ps
clocks          pass      port skew 26.4 ps, clock slew 32.8 ps at TT
ir              pass      VDD 1.65%, VSS 1.32%, VDD_DICT 1.21%; limit 1.8%
lvs, drc        pass      no short or open; no DRC marker on 231 sampled windows of 1,152
power           pass      249.0 mW over the build pass at TT
mutants         pass      29 of 30 (one more proved equivalent), control 19 of 20
levels          open      the bank's own run is OPEN (hold at FF on one scan input path)
goals           pass      die 110,570 um2 (at most 112,000)
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF OPEN id_dict (not signed off): 26 passed; open: slack, levels; not applicable:
   lock, frozen, antenna, rebuilt, faults, record

runs/id_dict_ir.png is this run's IR map (``python3 scripts/ir_map.py --ir
build/signoff/id_dict/ir --sources flow/id_dict/power_sources.toml --out
runs/id_dict_ir.png``).

Whole run on top run 12
-----------------------

``signoff run signoff/id_dict.toml --record`` on top run 12
(runs/id_dict_route.rst), from the working tree of commit f001e28 with the
``id_dict:levels`` row taken out of the pending list, beside the ECO of run
12b. Its figures replaced the top's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           open      setup -7.7 ps at SS on 1 of 10,500 endpoints (``m_axis_tready``
                          to ``m_axis_tdata[30]``); hold +4.2 ps at FF, +10.5 ps at TT,
                          +11.0 ps at SS (run 11: -5.6 ps at FF on 7 endpoints)
clocks          fail      port skew 63.8 ps at SS and 47.6 ps at TT (limit 45.5 ps) on 7
                          of 454 port registers (``m_axis_tdata[45]`` the worst); clock
                          slew 45.6 ps at TT
levels          pass      the bank's whole run (bank route run 10) is SIGNOFF PASS
routing, lvs    pass      no marker, no short or open
ir              pass      1.64% (11.5 mV)
power           pass      249.1 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 27 passed; failed: clocks; open: slack;
   not applicable: frozen, antenna, rebuilt, faults, record

Whole runs on top run 12b
-------------------------

The first whole run, ``signoff run signoff/id_dict.toml --record`` on top run
12b (runs/id_dict_route.rst) from the working tree of 53d9198 with the
``id_dict:slack`` row taken out, passed 28 checks and failed ``levels``: "no
run of its own has judged this GDS". ``make`` had streamed the bank's GDS
again after the bank's whole run (runs/dict_bank_signoff.rst). The bank's
whole run was repeated on that GDS, and then the top's, from the working
tree of e6283f4; its figures replaced the top's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +4.3 ps at SS (run 12: -7.7 ps); hold +4.0 ps at FF,
                          +9.5 ps at TT, +10.4 ps at SS; both modes
clocks          pass      port skew 32.2 ps (limit 45.5; run 12: 63.8 ps), clock slew
                          45.6 ps at TT
levels          pass      the bank's whole run on the same GDS is SIGNOFF PASS
electrical      pass      no pin over a limit
routing, lvs    pass      no marker, no short or open
drc             pass      no marker
ir              pass      1.64% on VDD (limit 1.8%)
power           pass      249.1 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS id_dict: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run's figures were the same, apart from ``levels``.

Release bars on top run 12b
---------------------------

``signoff run signoff/id_dict.toml --release`` with an output folder of its
own, from the working tree of 584e8d3 (documents changed since), after the
bank's release run (runs/dict_bank_signoff.rst) passed:

.. code-block:: text

   SIGNOFF PASS id_dict: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top run 13: the clean-checkout run
----------------------------------

The top's whole run inside the same ``make -j3 signoff SIGNOFF_FLAGS="--record
-j 12"`` as bank route run 11 (runs/id_dict_route.rst, Run 13), after the
bank's whole run on the same GDS. Its figures replaced the top's in
runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +0.5 ps at SS (run 12b: +4.3 ps); hold +6.0 ps at FF,
                          +13.8 ps at TT, +20.4 ps at SS; both modes
clocks          pass      port skew 26.5 ps (limit 45.5), clock slew 41.4 ps at TT
levels          pass      the bank's whole run on the same GDS is SIGNOFF PASS
electrical      pass      no pin over a limit
routing, lvs    pass      no marker, no short or open (the ECO's own session had
                          reported 674 router markers: runs/id_dict_route.rst)
drc             pass      no marker
ir              pass      1.78% on VDD (limit 1.8%; run 12b: 1.64%), at the clock
                          buffer of bank 1's bucket buffer key store; VSS 1.32%
power           pass      249.0 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS id_dict: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and the IR drop pass by 0.5 ps and 0.02 points: this build meets the
specification with almost no margin on those two figures.

Release bars on top run 13
--------------------------

``signoff run signoff/id_dict.toml --release`` with an output folder of its
own, in the same clone, beside the bank's release run (which passed):

.. code-block:: text

   SIGNOFF PASS id_dict: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top run 14: the uninterrupted clean-checkout run
------------------------------------------------

The top's whole run inside the same ``make -j3 signoff SIGNOFF_FLAGS="--record
-j 12"`` as bank route run 12 (runs/id_dict_route.rst, Run 14), after the
bank's whole run on the same GDS, in a fresh clone of commit 9b495d8 started
once and not stopped. Its figures replaced the top's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +6.0 ps at SS (run 13: +0.5 ps), into
                          ``m_axis_tdata[90]``; hold +4.1 ps at FF, +9.8 ps at TT,
                          +10.9 ps at SS; both modes
clocks          pass      port skew 33.0 ps at SS (limit 45.5), at
                          ``u_power_seq.state[0]``; clock slew 45.5 ps at TT
levels          pass      the bank's whole run on the same GDS is SIGNOFF PASS
electrical      pass      no pin over a limit; worst data slew 286 ps (limit 320)
routing, lvs    pass      no marker, no short or open (eight nets keep M2 wire ends
                          under 10 DEF units)
drc             pass      no marker (258 rules)
ir              pass      VDD 1.64% (run 13: 1.78%), at the clock buffer of bank 1's
                          bucket buffer key store; VSS 1.32%, VDD_DICT 1.21%; limit 1.8%
power           pass      249.1 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS id_dict: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst VDD drop stays at the same clock buffer as in run 13, on the strip's
top row beside a register file (runs/id_dict_ir.png); it moved by 1 mV between
the two runs with no change to the grid.

Release bars on top run 14
--------------------------

``signoff run signoff/id_dict.toml --release -j 6`` with an output folder of
its own, in the same clone, beside the bank's release run (which passed) and
the make's own-check step:

.. code-block:: text

   SIGNOFF PASS id_dict: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top run 15: the release build
-----------------------------

The top's whole run inside the same make as bank route run 13, from 19:16 to
19:30 UTC (runs/id_dict_route.rst, Run 15). ``levels`` read the bank's
report of the same make.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +5.8 ps at SS, into ``m_axis_tdata[7]``; hold +4.1 ps at FF,
                          +11.8 ps at TT, +20.5 ps at SS, on ``bank_base[97]``; both modes
clocks          pass      port skew 24.3 ps at SS (run 14: 33.0 ps; limit 45.5); clock slew
                          31.8 ps at TT (run 14: 45.5 ps)
electrical      pass      no pin over a limit; worst data slew 272 ps (limit 320)
routing         FAIL      one marker: Lef58EolKeepOut on M4 between the nets of
                          ``rdata_out[29]`` and ``rdata_out[33]`` of
                          ``g_bank[1].u_bucket_buffer.u_info_store`` at (113.617, 18.084)
                          um; no short, no open
lvs, drc        pass      no short or open; no DRC marker
ir              pass      VDD 1.76% (12.3 mV) at ``clkbuf_leaf_80_clk_regs`` (163.5, 40.8),
                          VSS 1.40%, VDD_DICT 1.22%; limit 1.8% (runs/id_dict_ir.png)
levels          pass      the bank's report of the same make says PASS
power           pass      249.4 mW at TT on the workload run, banks included
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 28 passed; failed: routing; not applicable:
   frozen, antenna, rebuilt, faults, record

The VDD peak is a clock buffer at the place of run 14's peak (1.64% there),
on the strip's top row beside a register file, now 0.04 points under the
limit.

Release bars on top run 15
--------------------------

``signoff run signoff/id_dict.toml --release -j 12`` with an output folder
of its own, in the same clone after the bank's release run:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 396 s
   SIGNOFF FAIL id_dict (not signed off): 29 passed; failed: routing; not applicable:
   frozen, antenna, rebuilt, faults

Top run 17: the release build of commit 4161f76
-----------------------------------------------

The top's whole run inside the same make as bank route run 14
(runs/id_dict_route.rst, Run 17). ``levels`` read the bank's report of the
same make.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +7.1 ps at SS, into ``beat_key[88]`` (run 15: +5.8 ps); hold
                          +2.6 ps at FF into ``beat_key[81]``, +6.8 ps at TT, +10.0 ps at SS
                          on bank 2's ``req_credit`` into ``credit_back`` (F39); both modes
clocks          pass      port skew 25.8 ps at SS (limit 45.5), at
                          ``u_power_seq.wait_count[1]``; clock slew 33.6 ps at TT
electrical      pass      no pin over a limit; worst data slew 286 ps (limit 320)
routing         pass      no marker, no short, no open (three nets keep M2 wire ends under
                          10 DEF units)
lvs, drc        pass      no short or open; no DRC marker on 231 of 1,152 windows
ir              pass      VDD 1.76% (12.3 mV) at ``clkbuf_leaf_80_clk_regs`` (163.5, 40.8),
                          VSS 1.41%, VDD_DICT 1.22%; limit 1.8% (runs/id_dict_ir.png)
levels          pass      the bank's report of the same make says PASS
power           pass      249.4 mW at TT on the workload run, banks included
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS id_dict: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The SS hold figure is the boundary path that flat timing had found short in
top run 16 (Design review F39). With the bank views derated 0.88 early, the
top reads it at +10.0 ps, where flat timing reads every path across a bank
boundary at +19.7 ps or more at SS.

Release bars on top run 17
--------------------------

``signoff run signoff/id_dict.toml --release -j 12`` with an output folder
of its own, in the same clone after the bank's release run:

.. code-block:: text

   SIGNOFF PASS id_dict: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top run 18: VDD drop at a register file clock driver
----------------------------------------------------

``signoff run signoff/id_dict.toml --record -j 8`` on top run 18 (commit
3bd72ec's layout, the bench of 906df8d; runs/id_dict_route.rst, Run 18).
Setup +7.3 ps at SS and hold +5.0 ps at FF; every check passed but two:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 582 s
           fail drop/VDD: 1.8686 % (at most 1.8), 13.1 mV at
           clkbuf_g_bank[0].u_bucket_buffer.u_info_store.u_macro (32.022, 40.77)
   SIGNOFF FAIL id_dict (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``goals`` is open on ``bench_rewrite_latency_cycles`` (32, at most 15),
which signoff/pending lists. The cause of the drop and its fix are in
runs/id_dict_route.rst, Run 18.

Top run 19: the top of release 1.2
----------------------------------

``signoff run signoff/id_dict.toml --record -j 9`` on top run 19 (commit
6098088; runs/id_dict_route.rst, Run 19). ``levels`` read the report of bank
route run 15's sign-off.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +7.1 ps at SS, ``counts[0]`` to ``distinct[13]``; hold +4.3 ps
                          at FF, ``s_axis_tdata[25]`` to ``beat_key[89]``, +12.0 ps at TT,
                          +12.1 ps at SS; both modes
clocks          pass      port skew 25.2 ps at FF, 24.3 ps at SS (limit 45.5); clock slew
                          38.8 ps at TT
electrical      pass      no pin over a limit; worst data slew 283 ps at SS (limit 320)
routing         pass      no marker, no short, no open (four nets keep M2 wire ends under
                          10 DEF units)
lvs, drc        pass      no short or open; no DRC marker on 231 of 1,152 windows
ir              pass      VDD 1.42% (9.96 mV) at bank 2's key store register file (277.8,
                          28.8), VSS 1.32%, VDD_DICT 1.22%; limit 1.8% (runs/id_dict_ir.png)
levels          pass      the bank's report says PASS
power           pass      249.3 mW at TT on the workload run, banks included
goals           open      ``bench_rewrite_latency_cycles`` 32 (at most 15), listed in
                          signoff/pending; the rates 1.815, 1.900 and 1.870 IDs a cycle
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF OPEN id_dict (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Mutants 29 of 30 (one more proved equivalent) and 19 of 20, coverage 100% of
lines and branches, bench 14 of 14, gate-level runs 22 of 22. The register
file drivers took the VDD drop from 1.87% in run 18 to 1.42%; the worst VDD
point is now inside the strip's field at a register file, not at a rail's
end.

runs/id_dict_ir.png is this run's IR map (``python3 scripts/ir_map.py --ir
build/signoff/id_dict/ir --sources flow/id_dict/power_sources.toml --out
runs/id_dict_ir.png``).

Release bars on top run 19
--------------------------

``signoff run signoff/id_dict.toml --release -j 8`` with an output folder of
its own. With ``--release`` nothing may be open, so the pending latency goal
fails:

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Top run 20: the top of release 1.3
----------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
b7b5d62 (runs/id_dict_route.rst, Run 20) ran ``signoff run
signoff/id_dict.toml --record -j 8`` after the bank's run. ``levels`` read
the report of bank route run 16's sign-off. The clone has no locked limits
beside it, so ``lock`` was not applicable there; the ``--release`` run below
was made from a checkout of the same commit where it applies.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +5.8 ps at SS, ``u_repeat_queue.run_slot[2][0]`` to
                          ``u_repeat_queue.slot_tag[1][15]``; hold +4.0 ps at FF,
                          ``s_axis_tdata[52]`` to ``base_value[20]``, +11.8 ps at TT,
                          +12.0 ps at SS; both modes
clocks          pass      port skew 24.7 ps at SS, 22.7 ps at FF (limit 45.5); clock slew
                          38.1 ps at TT
electrical      pass      no pin over a limit; worst data slew 290 ps at SS (limit 320)
routing         pass      no marker, no short, no open (six nets keep M2 wire ends under
                          10 DEF units)
lvs, drc        pass      no short or open; no DRC marker on 231 of 1,152 windows
ir              pass      VDD 1.42% (9.96 mV) at bank 2's key store register file (277.8,
                          28.8), VSS 1.32%, VDD_DICT 1.22%; limit 1.8% (runs/id_dict_ir.png)
levels          pass      the bank's report says PASS
power           pass      249.3 mW at TT on the workload run, banks included
goals           open      ``bench_rewrite_latency_cycles`` 32 (at most 15), listed in
                          signoff/pending; the rates 1.815, 1.900 and 1.870 IDs a cycle
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF OPEN id_dict (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Mutants 29 of 30 (one more proved equivalent) and 19 of 20, coverage 100% of
lines and branches, bench 14 of 14, gate-level runs 22 of 22. Against top
run 19, setup is 1.3 ps and hold at FF 0.3 ps smaller, and the IR drop is
the same to the tenth of a millivolt. runs/id_dict_ir.png is this run's IR
map (``python3 scripts/ir_map.py --ir build/signoff/id_dict/ir --sources
flow/id_dict/power_sources.toml --out runs/id_dict_ir.png``).

Release bars on top run 20
--------------------------

``signoff run signoff/id_dict.toml --release -j 6`` with an output folder of
its own, from a checkout of commit b7b5d62 on the same build folder, where
``lock`` applies. With ``--release`` nothing may be open, so the pending
latency goal fails:

.. code-block:: text

   SIGNOFF FAIL id_dict (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
