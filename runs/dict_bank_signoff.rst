Bank sign-off on the routed database
====================================

Whole run on the ECO of bank run 5
----------------------------------

Bank run 5 (runs/dict_bank_route.rst, run 4's inputs rebuilt on a replaced
machine, with the ECO's clock pin split and router retry) had a whole run,
``signoff run signoff/dict_bank.toml --record -j 12``, from the working tree
after 905beba, in about 7 minutes. A first whole run of the same database
ended SIGNOFF FAIL on ``clocks``, which had no pending row; the pending rows
were brought to its figures, and the recorded run ended SIGNOFF OPEN with 21
checks passing. Its figures replaced the bank's in runs/signoff.csv.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
slack           open      setup -9.0 ps at SS (17 endpoints, -71.6 ps in all); hold passes
electrical      open      4 pins over the 320 ps slew limit in every corner (worst 382 ps at SS)
routing         open      42 markers in sign-off's check (run 4's ECO: 31)
lvs             open      6 shorts (run 4's ECO: 4), one of them to VDD_DICT
drc             open      1 marker of V4.S.1-2-3 at (46.19, 79.00) on the deck's 46 sampled windows of 228
clocks          open      port skew 98.7 ps at SS (limit 45.5 ps) on one register; clock slew 38.5 ps at TT
ir              pass      0.32% on VDD_DICT, 0.29% on VSS (limit 0.6%)
power           pass      43.0 mW at TT on the workload run
gatesim         pass      22 of 22
==============  ========  ==================================================================

The other checks passed as well (lock, placement, size, structure, design,
equiv, crossings, parasitics, corners, grid, exceptions, constrained, sdc,
bench, coverage, macros, rtl, mutants).

.. code-block:: text

   SIGNOFF OPEN dict_bank (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical
   slack | setup/func/SS | -0.009037 ns, probe_key[10]$_DFFE_PN_/QN to u_rsp_queue.stored[0][10]$_DFFE_PP_/D; 17 of 10292 endpoints miss
   clocks | port_skew/func/SS/clk | 0.098669 ns (at most 0.04545), saved_key_words[132]$_DFF_P_/CLK at 0.3607, mean 0.2621
   ir | drop/VDD_DICT | 0.32314 % (at most 0.6), 2.26 mV at clkbuf_macros (72.792, 162.27)

Setup is 14 ps better than run 4's, but the rebuilt tree hung a clock gate of
``u_row_compare`` far from its leaf, and the registers behind it arrive about
100 ps after the mean: one of them is a port register, which fails port
skew. The ECO's router, which had to start again after DRT-1231, left more
markers and shorts than run 4's. No further ECO round was run.

Whole run on the ECO of bank run 4
----------------------------------

Bank run 4 (the 2.7 um M5 grid, runs/dict_bank_route.rst, Run 4 to the
hand-off views) had a whole run, ``signoff run signoff/dict_bank.toml
--record -j 6``, on the working tree after e307ae6, in about 16 minutes. A
first whole run of the same database ended SIGNOFF FAIL because the rows for
clocks and IR drop no longer matched a miss; the pending rows were brought to
its figures, and the recorded run ended SIGNOFF OPEN with 22 checks passing.
Its figures replaced the bank's in runs/signoff.csv.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
slack           open      setup -23.1 ps at SS (11 endpoints, -101.5 ps in all); hold +2.9 ps at FF
electrical      open      31 pins over the 320 ps slew limit at SS (worst 541 ps)
routing         open      31 markers in sign-off's check (run 3's ECO: 23)
lvs             open      4 shorts (run 3's ECO: 1), one of them to VDD_DICT
drc             open      2 markers of M4.S.1 at (79.87, 95.33) on the deck's 46 sampled windows of 228
ir              pass      0.32% (limit 0.6%; run 3's ECO: 0.73%)
clocks          pass      port skew 40.7 ps (limit 45.5 ps; run 3's ECO: 72.9 ps)
gatesim         pass      22 of 22
==============  ========  ==================================================================

The other 19 checks passed as well (lock, placement, size, structure,
design, equiv, crossings, parasitics, corners, grid, exceptions,
constrained, sdc, power, bench, coverage, macros, rtl, mutants).

.. code-block:: text

   SIGNOFF OPEN dict_bank (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical
   slack | setup/func/SS | -0.023083 ns, probe_key[63]$_DFFE_PN_/QN to u_rsp_queue.stored[1][11]$_DFFE_PP_/D; 11 of 10292 endpoints miss
   drc | rule/M4.S.1 | 2 of 'Min. vertical spacing between M4 : 24nm' at (79.87, 95.33)

The denser M5 grid met the drop limit and the tree's spread fell, so the
port-skew register of run 3 is now within the limit. What the ECO's router
left is worse than in run 3: more markers, four shorts, and two DRC markers
at a spot that the router's own check also marks. Slew went over the limit
on 31 pins, on nets that the router laid after the ECO's repair_design. No
further ECO round was run.

Whole run on the ECO of bank route run 3
----------------------------------------

The bank's ECO stage (runs/dict_bank_route.rst, ECO on the third run, four
router passes) and the final stage made from it had a whole run,
``signoff run signoff/dict_bank.toml --record -j 8``, on the working tree
after 88b6cd2, in about 16 minutes. A first whole run on the same database
ended SIGNOFF FAIL on the record check alone (setup had moved from the
recorded -30.1 ps), and the pending rows were brought to its figures. The
recorded run then ended SIGNOFF OPEN, with 21 checks passing, and its
figures replaced the bank's in runs/signoff.csv.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
slack           open      setup -3.3 ps at SS (3 endpoints, -6.9 ps in all); hold +3.5 ps at FF
                          (run 3: -30.1 ps and -0.8 ps)
electrical      open      20 pins over the 320 ps slew limit at SS (run 3: 42); every port
                          now has a buffer
routing         open      23 markers in sign-off's check (run 3: 30)
lvs             open      1 short on M3 (run 3: 2 on M2)
clocks          open      port skew 72.9 ps at SS (limit 45.5 ps), the same one register
ir              open      0.73% on VDD_DICT and 0.71% on VSS (limit 0.6%), grid unchanged
drc             pass      on the deck's 46 sampled windows of 228
gatesim         pass      22 of 22
==============  ========  ==================================================================

.. code-block:: text

   slack | setup/func/SS | -0.003321 ns (at least 0), probe_key[11]$_DFFE_PN_/QN to rsp_local_id[5]$_SDFFE_PN0P_/D; 3 of 10292 endpoints miss
   electrical | slew/func/SS | 20 pins over; worst _14010_/A2 0.3936 ns (at most 0.32)
   lvs | shorts | 1 shorts: _06715_ to net2563
   SIGNOFF OPEN dict_bank (not signed off): 21 passed; open: routing, ir, lvs, slack, clocks, electrical

The ECO's repair_design ran before its router, and 20 pins went over the
slew limit again on the wires that the router then laid. The grid of this
database is still the 5.4 um one, so the IR drop is unchanged; the 2.7 um
grid is in the scratch rebuild (runs/dict_bank_route.rst, run 4).

Whole run on bank route run 3
-----------------------------

The bank of route run 3 (runs/dict_bank_route.rst: fill after the router,
four router passes, final stage from the routed database) had a whole run,
``signoff run signoff/dict_bank.toml --record -j 4``, on the working tree of
ec01fb5, in about 20 minutes. Its figures replaced the earlier ones in
runs/signoff.csv.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
drc             pass      on the deck's 46 sampled windows of 228; the run still failed the
                          check on the pending row for the old 96 markers, which is now removed
routing         open      30 markers in sign-off's check (5,341 before)
lvs             open      2 shorts on M2 (369 before)
slack           open      setup -30.1 ps at SS (32 endpoints, -372 ps in all); hold -0.8 ps
                          at SS from ``scan_in[0]``, which has no port buffer
clocks          open      port skew 73.1 ps at SS (limit 45.5 ps), one register
electrical      open      42 pins over the 320 ps slew limit at SS; three scan ports unbuffered
ir              open      0.73% on VDD_DICT and 0.70% on VSS (limit 0.6%)
power           pass      42.5 mW at TT on the workload run
==============  ========  ==================================================================

The other 19 checks passed, gatesim 22 of 22 among them, and frozen,
rebuilt, antenna, levels, goals, faults and record were not applicable. The
verdict was SIGNOFF FAIL, for the pending row under which nothing failed
any more. After the row was removed, the whole run was repeated with ``-j 8``
(about 18 minutes): the same figures, drc passed, and the verdict was
SIGNOFF OPEN with 21 checks passed; its figures are the ones in
runs/signoff.csv.

The sections below are the earlier runs on bank route run 2.

The routed bank of the second route run (runs/dict_bank_route.rst, working
tree after d5a1610 with the flow files of a486456) went through ``signoff run
signoff/dict_bank.toml`` in three parts, each with its own output folder:
``--only timing,logic``, ``--only layout,decks`` and ``--only
gatesim,size,goals``. Lock, design, bench, coverage and mutants ran in CI on
d5a1610.

A whole run, ``signoff run signoff/dict_bank.toml --record -j 4``, followed on
the same database, GDS and netlist (ef09dfb with the flow files unchanged).
It took 18.5 minutes and gave the same verdicts and figures as the three
parts below: 20 checks passed (mutants among them), slack, clocks,
electrical, routing, lvs, drc and ir stayed open under their pending rows,
and frozen, rebuilt, antenna, levels, goals and faults were not applicable.
Its 19 figures were in runs/signoff.csv until the run on route run 3
replaced them.

==============  ========  ==================================================================
Check           Verdict   Figure
==============  ========  ==================================================================
size            pass      13,954 synthesized cells
equiv, rtl      pass      final netlist equal to the synthesized one and to the RTL
structure       pass
crossings       pass
gatesim         pass      22 of 22 runs on the synthesized and final netlists
corners         pass
parasitics      pass
constrained     pass
sdc             pass
exceptions      pass
slack           fail      setup -31.9 ps at SS (39 endpoints, -459 ps in all); hold +1.0 ps
clocks          fail      port skew 72.6 ps at SS (limit 45.5), one register; clock slew 55.5 ps
electrical      fail      42 pins over the 320 ps slew limit at SS; three scan ports unbuffered
placement       pass      utilization 52.1%
macros          pass
grid            pass
routing         fail      5,341 markers after the router's first pass
lvs             fail      369 shorts
drc             fail      96 markers of six rules, around channel A
power           pass      42.5 mW at TT on the workload run (35.7 mW of it the macros' 4 mW each)
ir              fail      0.74% on VDD_DICT and 0.71% on VSS (limit 0.6%)
antenna         n/a       the kit has no antenna rules
==============  ========  ==================================================================

.. code-block:: text

   slack | setup/func/SS | -0.031945 ns (at least 0), probe_key[18]$_DFFE_PN_/QN to u_rsp_queue.stored[1][11]$_DFFE_PP_/D; 39 of 10292 endpoints miss
   clocks | port_skew/func/SS/clk | 0.072574 ns (at most 0.04545), saved_key_words[144]$_DFF_P_/CLK at 0.3325, mean 0.2599
   ir | drop/VDD_DICT | 0.73629 % (at most 0.6), 5.15 mV at clkbuf_leaf_6_clk (72.63, 119.61)

Most misses follow from the unfinished routing: the shorts, the markers and
the DRC rules sit in the compare channels, where the router's later passes
never ran. The IR drop peaks in the channel between K1 and K2, where the
M5 straps cross the densest cells. The slack miss is the first-match path
of the spread placement; the ECO stage was not run. The port-skew register
is the last flop of chain 0, placed far from the mean of its clock branch.
Each miss stands in signoff/pending with its figure.

Bank route run 8
----------------

``signoff run signoff/dict_bank.toml`` (six jobs) on bank route run 8
(runs/dict_bank_route.rst), after the pending rows of the checks that now
pass were removed and the run record renewed, with the bench's new reset
cases:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _14560_/A2 0.5596 ns (at most 0.32), place2964/A 0.5571 ns
   SIGNOFF OPEN dict_bank (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +9.6 ps, hold +6.4 ps, port skew 34.4 ps, clock slew 44.4 ps, IR drop
0.35% over the build pass, no routing marker, DRC and LVS clean.

Bank route run 9: the release run
---------------------------------

``signoff run signoff/dict_bank.toml --record`` inside the release run's
``make signoff`` (runs/dict_bank_route.rst, run 9), at the checkout of commit
8065ada (07b4873's flow; the later commits change the pending list and the
documents). An earlier run of its layout checks alone (``--only``, an output
folder of its own) had found the hold miss, and its pending row was added
before this run.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
electrical      pass      no pin over 320 ps (run 8: 9 pins, worst 560 ps); worst 289 ps
slack           open      setup +15.8 ps at SS; hold -2.2 ps at FF on one endpoint,
                          ``scan_in[0]`` to ``saved_key_words[5]/SI``
clocks          pass      port skew 37.1 ps (limit 45.5), clock slew 49.0 ps at TT
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker on 46 sampled windows of 228
ir              pass      VDD_DICT 0.34%, VSS 0.31%; limit 0.6%
power           pass      43.6 mW over the build pass at TT
mutants         pass      30 of 30, control 19 of 20
gatesim         pass      22 of 22 runs
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF OPEN dict_bank (not signed off): 26 passed; open: slack; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no specification folder
beside it, as in CI; the locked limits files are included by the
configuration all the same.

Bank route run 10: the closing ECO
----------------------------------

``signoff run signoff/dict_bank.toml --record`` on bank route run 10
(runs/dict_bank_route.rst), from the working tree of commit f997bd5 with the
``dict_bank:slack`` row taken out of the pending list, in about 7 minutes. Its
figures replaced the bank's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +15.8 ps at SS; hold +5.9 ps at FF (run 9: -2.2 ps)
clocks          pass      port skew 37.1 ps (limit 45.5), clock slew 49.0 ps at TT
electrical      pass      no pin over a limit
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker
ir              pass      0.34% (2.41 mV); limit 0.6%
power           pass      43.6 mW at TT on the workload run
mutants         pass      2 of 2 items
gatesim         pass      22 of 22
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``lock`` passed in this checkout, which has the specification folder beside
it. The own scan check on this run's netlist passed (2 of 2 chains shift,
4,779 flops).

The bank's GDS was streamed again by ``make`` after this run (the bank's
views were rebuilt for a changed closing ECO script, which gave the same
database), and the stream is not byte-repeatable: the top's ``levels`` check
then found no run of the bank's own that had judged the GDS inside the top's.
The whole run was repeated on the same build (``signoff run
signoff/dict_bank.toml --record``, working tree after 53d9198) with the same
figures and verdict:

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Release bars on bank route run 10
---------------------------------

``signoff run signoff/dict_bank.toml --release`` with an output folder of its
own, on the same build from the working tree of 584e8d3, after the repeated
whole run:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 11: the clean-checkout run
-----------------------------------------

The bank's whole run inside ``make -j3 signoff SIGNOFF_FLAGS="--record -j 12"``
(runs/dict_bank_route.rst, Run 11), in the clone of commit d8cab53 after
0dee850 was pulled in (the bank's stages had been built at d8cab53 and were
kept; 0dee850 changes the top's ECO only). The clone's parent folder links to
the specification folder, so ``lock`` compared the locked files. Its figures
replaced the bank's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +9.2 ps at SS (run 10: +15.8 ps); hold +6.4 ps at FF,
                          +13.9 ps at TT, +23.6 ps at SS; both modes
clocks          pass      port skew 34.2 ps (limit 45.5), clock slew 44.4 ps at TT
electrical      pass      no pin over a limit
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker
ir              pass      0.35% (2.42 mV); limit 0.6%
power           pass      43.6 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

A whole run of the same build with an output folder of its own, started
beside the top's placement before ``make`` reached sign-off (the clone then
had no specification folder beside it, so ``lock`` had nothing to compare),
gave the same figures: SIGNOFF PASS with 28 checks, ``record`` passing
against run 10's figures.

Release bars on bank route run 11
---------------------------------

``signoff run signoff/dict_bank.toml --release`` with an output folder of its
own, in the same clone after the whole runs of both levels:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 12: the uninterrupted clean-checkout run
-------------------------------------------------------

The bank's whole run inside ``make -j3 signoff SIGNOFF_FLAGS="--record -j 12"``
in a fresh clone of commit 9b495d8 with an empty build folder, started once
and not stopped (runs/dict_bank_route.rst, Run 12). The clone's parent folder
links to the specification folder, so ``lock`` compared the locked files. Its
figures replaced the bank's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +15.8 ps at SS (run 11: +9.2 ps); hold +5.9 ps at FF,
                          +13.4 ps at TT, +22.4 ps at SS; both modes
clocks          pass      port skew 37.1 ps at SS (limit 45.5), at
                          ``saved_key_words[137]``; clock slew 49.0 ps at TT
electrical      pass      no pin over a limit; worst data slew 289 ps (limit 320)
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker (258 rules)
ir              pass      0.34% (2.41 mV) at the macro clock buffer; limit 0.6%
power           pass      43.6 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Release bars on bank route run 12
---------------------------------

``signoff run signoff/dict_bank.toml --release -j 6`` with an output folder
of its own, in the same clone after the make's whole runs of both levels,
beside the make's own-check step and the top's release run:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 13: the release build
------------------------------------

The bank's whole run inside release 1.1's ``make -j3 signoff
SIGNOFF_FLAGS="--record -j 12"`` in a fresh clone of commit 086e37d with an
empty build folder (runs/dict_bank_route.rst, Run 13), from 19:12 to 19:16
UTC. ``lock`` compared the locked files, and the run's figures replaced the
bank's in runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +17.8 ps at SS (run 12: +15.8 ps); hold +4.7 ps at FF on a
                          scan input, +12.6 ps at TT, +20.2 ps at SS; both modes
clocks          pass      port skew 29.0 ps at SS (run 12: 37.1 ps; limit 45.5), at
                          ``saved_key_words[137]``; clock slew 47.8 ps at TT
electrical      pass      no pin over a limit; worst data slew 260 ps (limit 320)
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker
ir              pass      0.41% (2.89 mV) on VDD_DICT at the macro trunk buffer; limit 0.6%
power           pass      43.6 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The drop rose from 0.34% to 0.41% with the trunk's new feed buffer and its
BUFx12f macro leaves, whose peak is at ``clkbuf_macros`` among the SRAMs.

Release bars on bank route run 13
---------------------------------

``signoff run signoff/dict_bank.toml --release -j 12`` with an output folder
of its own, in the same clone after the make had ended:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 14: the release build of commit 4161f76
-------------------------------------------------------

The bank's whole run inside release 1.1's ``make -j3 signoff
SIGNOFF_FLAGS="--record -j 12"`` in a fresh clone of commit 4161f76 with an
empty build folder (runs/dict_bank_route.rst, Run 14). The final database
is byte for byte run 13's, and every figure came out as in run 13. ``lock``
compared the locked files, and the run's figures replaced the bank's in
runs/signoff.csv.

==============  ========  ===================================================================
Check           Verdict   Figure
==============  ========  ===================================================================
slack           pass      setup +17.8 ps at SS; hold +4.7 ps at FF on a scan input, +12.6 ps
                          at TT, +20.2 ps at SS; both modes
clocks          pass      port skew 29.0 ps at SS (limit 45.5), at ``saved_key_words[137]``;
                          clock slew 47.8 ps at TT
electrical      pass      no pin over a limit; worst data slew 266 ps at SS (limit 320)
routing         pass      no marker, no short, no open
lvs, drc        pass      no short or open; no DRC marker on 46 of 228 windows
ir              pass      0.41% (2.89 mV) on VDD_DICT at the macro trunk buffer; limit 0.6%
power           pass      43.6 mW at TT on the workload run
==============  ========  ===================================================================

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Release bars on bank route run 14
---------------------------------

``signoff run signoff/dict_bank.toml --release -j 12`` with an output folder
of its own, in the same clone after the make had ended:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 15: the bank of release 1.2
------------------------------------------

``signoff run signoff/dict_bank.toml --record -j 5`` on bank route run 15,
whose databases are byte for byte run 14's (runs/dict_bank_route.rst, Run
15), with the bench of commit 906df8d. Every layout figure came out as in
run 14. The bench's new latency run gives ``bench_rewrite_latency_cycles``
32, which the bank's limits do not bound. Mutants 30 of 30 and 19 of 20,
coverage 100% of lines and branches, gate-level runs 22 of 22.

.. code-block:: text

   SIGNOFF PASS dict_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/dict_bank.toml --release -j 5`` with an output folder
of its own:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank route run 16: the bank of release 1.3
------------------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
b7b5d62 ran ``signoff run signoff/dict_bank.toml --record -j 8`` on bank route
run 16, whose databases are byte for byte runs 13 to 15's
(runs/dict_bank_route.rst, Run 16). Every figure came out as in run 15:
setup +17.8 ps at SS, hold +4.7 ps at FF, port skew 29.0 ps, IR drop 0.41%,
43.6 mW. Mutants 30 of 30 and 19 of 20, coverage 100% of lines and branches,
gate-level runs 22 of 22. The clone has no locked limits beside it, so
``lock`` was not applicable there.

.. code-block:: text

   SIGNOFF PASS dict_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/dict_bank.toml --release -j 6`` with an output folder
of its own, from a checkout of the same commit on the same build folder,
where ``lock`` applies:

.. code-block:: text

   SIGNOFF PASS dict_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
