Gate-level power cut
====================

``make check-power-cut`` simulates the top netlist with the four bank
netlists inside it, in Icarus at zero delay, with the cell models of the own
checks and the macro models in ``models/``. One simulation cuts VDD_DICT
twice, once in a build pass and once in a rewrite pass, and then runs the
sustained workload of the RTL bench after power-up, reset and table clear.
The bench is ``tb/gate/power_cut_tb.sv``. ``scripts/checks/power_cut.py``
writes its tasks on the netlists' own instance and net names, and
``scripts/checks/power_cut.sh`` runs it and prints one PASS or FAIL line.

The run
-------

At power-on every register of both levels holds a random value and every
macro word is unknown. The host then plays ``tests/cases/workload.hex``
(4,915 distinct IDs, 6,144 beats a pass, written from the reference model)
three times from its first word:

=====  =====================================================================
Part   Content
=====  =====================================================================
1      Reset, window start, build pass up to its 2,000th beat, cut
2      Reset, window start, the whole build pass, rewrite pass up to its
       2,000th beat, cut
3      Reset, window start, the whole build pass and the whole rewrite pass
       (the sustained workload)
=====  =====================================================================

At a cut the host raises ``pwr_iso_en`` in the cycle after the pass has
taken its 2,000th beat, while it offers the pass's next beat. Just after the
first edge at which ``pwr_iso_en`` is high, every top net that a bank output
drives is forced unknown and every bank register and macro word is set
unknown. That is the earliest cut that the Interface specification allows
(Reset and power sequence). After 400 cycles the forces are released and the
bank state is set unknown once more, since power returns without it.
``pwr_iso_en`` falls after one more edge, the shortest overlap that the
specification allows. All the while the host keeps offering the pass's
following beats, as a DMA engine that still holds them would. They wait at
the input through the power sequence, and then 16 of them are taken and
discarded. The next part starts its reset one edge ahead of its first packet,
because the block is ready by then and would take and discard a window start
offered at the first reset edge.

The bench checks every result and status beat against the model's key
classes, expected misses, bank counts, late count and overflow bits, and
holds every complete pass to the rate floor of 1.6 IDs a cycle. Around each
cut it checks the following, where "edge n" is the n-th rising edge at which
``pwr_iso_en`` is high:

===============================================  ======================================================
Check                                            When
===============================================  ======================================================
No top register (flop or clock-gate latch) and   every cycle from the end of the power-on reset to the
no top output unknown                            end of the run
``pwr_dict_ready`` low                           from edge 1 until ``pwr_iso_en`` falls
``pwr_dict_idle`` high                           from edge 2 until ``pwr_iso_en`` falls
No input beat taken                              from edge 2 until ``pwr_dict_ready`` is high
``pwr_dict_ready`` high no earlier than 276      after ``pwr_iso_en`` falls (fails if still low after
cycles (bank reset 16, settling 4, clear 256)    2,000 cycles)
and only after the abort beat has left
One abort status beat with zero counts           before ``pwr_dict_ready`` rises
Results of the cut rewrite pass                  up to the abort beat, against the model, and none after it
No output from the discarded beats               64 cycles after the last of them
Whole run under 40,000 cycles                    every cycle
===============================================  ======================================================

Results
-------

The run used the netlists of top run 9 and bank run 5, copied from the
whole sign-off runs' ``layout/final.v`` of each level, with the check's
cell model file (SHA-1 ``b51a667a``). The release run will replace these
netlists, and the check must then run again on its ``layout/final.v``, which
``make check-power-cut`` takes by default. The bench, scripts and make rule
are those of this record's commit, run from a working tree at 2344f07.
The netlist copies were given to make as ``CHECK_TOP_NETLIST`` and
``CHECK_BANK_NETLIST``, with ``CHECKS`` set to a scratch folder.

====================  ======================================  =========
Netlist               Source                                  SHA-1
====================  ======================================  =========
Top (``id_dict``)     top run 9, whole sign-off run           d23ac80d
Bank (``dict_bank``)  bank route run 5, whole sign-off run    f1e0aabe
====================  ======================================  =========

The bench watched 4,817 top registers, set 19,292 bank registers unknown at
each cut and forced 268 bank output bits. It printed:

.. code-block:: text

   CUT build: pwr_iso_en rises at cycle 2688 (2446.080 ns) in the BUILD state, after 2000 beats and 0 results of the pass, next beat offered
   CUT build: VDD_DICT off after edge 2689 (2446.545 ns), every bank output forced unknown
   CUT build: abort beat at cycle 2692 with zero counts, after 0 more results (0 of the pass's IDs dropped)
   CUT build: VDD_DICT on at cycle 3089 (2810.545 ns) after 400 cycles, every bank register and macro word unknown
   CUT build: pwr_iso_en low from cycle 3091, pwr_dict_ready high at cycle 3373 (282 cycles later)
   CUT build: 16 waiting beats taken by cycle 3388 and discarded, output quiet for 64 cycles
   CUT rewrite: pwr_iso_en rises at cycle 12677 (11536.070 ns) in the REWRITE state, after 2000 beats and 3975 results of the pass, next beat offered
   CUT rewrite: VDD_DICT off after edge 12678 (11536.535 ns), every bank output forced unknown
   CUT rewrite: abort beat at cycle 12681 with zero counts, after 4 more results (21 of the pass's IDs dropped)
   CUT rewrite: VDD_DICT on at cycle 13078 (11900.535 ns) after 400 cycles, every bank register and macro word unknown
   CUT rewrite: pwr_iso_en low from cycle 13080, pwr_dict_ready high at cycle 13362 (282 cycles later)
   CUT rewrite: 16 waiting beats taken by cycle 13377 and discarded, output quiet for 64 cycles
   PASS power cut: 2 cuts (build and rewrite pass), no top register or output unknown in 800 cycles without VDD_DICT (27145 cycles checked), then 12288 workload results matched the model in 13713 cycles (16269 results and 27154 cycles in all, 34 min)

The two cuts in cycles of the 909 ps clock, counted from the start of the
simulation:

=====================================  =================================  =================================
Event                                  Build pass cut                     Rewrite pass cut
=====================================  =================================  =================================
Window state as ``pwr_iso_en`` rises   build, 2,000 of 6,144 beats taken  rewrite, 2,000 of 6,144 beats
                                                                          taken, 3,975 results out
``pwr_iso_en`` high from edge          2,689                              12,678
VDD_DICT off, just after edge          2,689 (2,446.5 ns)                 12,678 (11,536.5 ns)
Abort status beat taken at edge        2,692                              12,681
Results after the rise                 none                               2 at edge 1, 4 more up to the
                                                                          abort beat (3,981 of 4,002 IDs,
                                                                          21 dropped)
VDD_DICT on, just after edge           3,089 (2,810.5 ns)                 13,078 (11,900.5 ns)
``pwr_iso_en`` low from edge           3,091                              13,080
``pwr_dict_ready`` high at edge        3,373 (282 cycles later)           13,362 (282 cycles later)
16 waiting beats discarded by edge     3,388                              13,377
=====================================  =================================  =================================

The second window's build pass ran at the workload's rates (1.8153 IDs a
cycle, 1.8998 in its last third). The workload after the second cut gave
the RTL bench's figures again: ``build_ids_per_cycle`` 1.8153,
``build_tail_ids_per_cycle`` 1.8998 and ``rewrite_ids_per_cycle`` 1.8700.

Against the check as it stood before, run on the same netlist copies on the
same machine:

=================================  ==========================  ==========================
Figure                             Before                      Now
=================================  ==========================  ==========================
Cuts                               1 (build pass)              2 (build and rewrite pass)
VDD_DICT off from                  edge 2 of ``pwr_iso_en``    edge 1
VDD_DICT on before the fall        21 cycles                   1 cycle
Traffic at the input during a cut  none                        the pass's next beats
Cycles without VDD_DICT checked    400                         800
Cycles checked for unknowns        16,814                      27,145
Results matched to the model       12,288                      16,269
Cycles in all                      16,823                      27,154
Run time                           21 min                      34 min
=================================  ==========================  ==========================

The sustained workload took 13,713 cycles, counted from the end of the
second cut, so they include the reset, the power sequence and the window
start's clear. Its 12,288 results all matched the model. Both run times are
wall-clock times on one core with other jobs on the machine.

Failing on bad inputs
---------------------

``POWER_CUT_FAULT`` (a make variable of ``check-power-cut``) runs the same
check on a bad input, which must fail. ``open_clamp`` writes a copy of the
top netlist in which the clamp gate of bank 0's ``rsp_valid``
(``AND3x1`` ``_42173_``) has its other two inputs tied to ``1'b1``.
``model_mismatch`` writes a copy of the case file in which lane 0 of the
first data beat expects a miss where the model has a hit. Both failed:

.. code-block:: text

   unknown: dut.g_bank[0].u_bank_port.result_valid$_SDFF_PN0_ .IQN
   FAIL power cut (clamp of u_bank0.rsp_valid held open): ERROR a top register is unknown at cycle 2690 (2447.900 ns), see .../power_cut_open_clamp/power_cut.log

   FAIL power cut (one expected outcome flipped): ERROR tag 0: miss bit 0 against the model at cycle 10525 (9577.295 ns), see .../power_cut_model_mismatch/power_cut.log

The open clamp lets the unknown bank output into ``result_valid`` at the
first edge after the cut (3.5 min). The flipped outcome is found at the first
result of the second window's rewrite pass (12 min).

Not checked
-----------

The run is zero-delay and without SDF. The supply is not simulated from the
UPF: a cut is made by forcing the bank outputs and the bank state unknown,
so the clamps' own supply and the bank inputs during the cut are not
checked. Each pass is cut at one point (beat 2,000) for one length (400
cycles), with ``m_axis_tready`` always high. A reset during a cut, a cut in
the ready or built state, during a clear or with the output stalled, and an
isolation pulse of one cycle are left to the RTL bench's ``isolation`` run.
The scan chains are not shifted, and ``scan_out`` is checked only for
unknowns with ``scan_en`` low.

On top run 10 and bank run 8
----------------------------

``make check-power-cut`` on the netlist of top run 10 (written from
``build/id_dict/final.odb``) and bank run 8's sign-off netlist:

.. code-block:: text

   PASS power cut: 2 cuts (build and rewrite pass), no top register or output unknown in 800 cycles without VDD_DICT (27145 cycles checked), then 12288 workload results matched the model in 13713 cycles (16269 results and 27154 cycles in all, 37 min)

These are not yet the release run's netlists.


On the release run's netlists (top run 11, bank route run 9)
-------------------------------------------------------------

``make check-power-cut`` in the release checkout, on the netlists that the
release run's sign-off wrote (``build/signoff/id_dict/layout/final.v`` and
``build/signoff/dict_bank/layout/final.v``), with the build at commit
07b4873 (the exit criteria of the release):

.. code-block:: text

   power cut: 4817 top registers watched, 19292 bank registers, 268 bank output bits cut
   CUT build: pwr_iso_en rises at cycle 2688 (2446.080 ns) in the BUILD state, after 2000 beats and 0 results of the pass, next beat offered
   CUT build: VDD_DICT off after edge 2689 (2446.545 ns), every bank output forced unknown
   CUT build: abort beat at cycle 2692 with zero counts, after 0 more results (0 of the pass's IDs dropped)
   CUT build: VDD_DICT on at cycle 3089 (2810.545 ns) after 400 cycles, every bank register and macro word unknown
   CUT build: pwr_iso_en low from cycle 3091, pwr_dict_ready high at cycle 3373 (282 cycles later)
   CUT rewrite: pwr_iso_en rises at cycle 12677 (11536.070 ns) in the REWRITE state, after 2000 beats and 3975 results of the pass, next beat offered
   CUT rewrite: abort beat at cycle 12681 with zero counts, after 4 more results (21 of the pass's IDs dropped)
   CUT rewrite: VDD_DICT on at cycle 13078 (11900.535 ns) after 400 cycles, every bank register and macro word unknown
   CUT rewrite: pwr_iso_en low from cycle 13080, pwr_dict_ready high at cycle 13362 (282 cycles later)
   PASS power cut: 2 cuts (build and rewrite pass), no top register or output unknown in 800 cycles without VDD_DICT (27145 cycles checked), then 12288 workload results matched the model in 13713 cycles (16269 results and 27154 cycles in all, 47 min)

Each cut came with 16 beats waiting at the input, which were taken after
power-up and discarded. The run took 47 minutes beside the top's sign-off
run. What it does not check is as listed above. The reset cases of the
Interface specification ran on the same release netlists as the gate-level
``resets`` and ``isolation`` runs of each level's sign-off (``gatesim``, 22 of
22 at each level).
