Coverage and mutant survivors
=============================

The top bench reaches both levels: ``id_dict`` as ``dut`` and ``dict_bank``
in place as ``dut.u_bank0`` to ``dut.u_bank3``. Coverage and mutants are
therefore judged on the same eleven runs at both levels, and only the case
files can change what they reach. These runs were made on the RTL of commit
4f83c8d (clamps on the registered ``iso_hold``), with

.. code-block:: sh

   signoff run signoff/id_dict.toml --only lock,design,bench,coverage --out build/cover/top_final -j 3
   signoff run signoff/dict_bank.toml --only lock,design,bench,coverage --out build/cover/bank_final -j 3
   signoff run signoff/id_dict.toml --only mutants [--seed 2] --out build/cover/mut_top_final -j 3
   signoff run signoff/dict_bank.toml --only mutants [--seed 2] --out build/cover/mut_bank_final -j 3

The first coverage runs used the case files as committed before (output
folders ``build/cover/top`` and ``build/cover/bank``).

Coverage
--------

======  ========  ======================  ======================
Level   Measure   Before                  After
======  ========  ======================  ======================
top     lines     99.80% (993 of 995)     100% (995 of 995)
top     branches  99.75% (407 of 408)     100% (408 of 408)
bank    lines     100% (294 of 294)       100% (294 of 294)
bank    branches  100% (125 of 125)       100% (125 of 125)
======  ========  ======================  ======================

The bar is 90% at each level, so coverage already passed. The one line the
runs missed was the carry of the rewrite miss count into its upper bits::

   rtl/top/result_merge.sv:337	result_merge	if	if (misses_carry) begin

No rewrite pass had more than 255 misses. The rewrite pass in the ready state
of the ``misses`` run now looks up 560 keys, all misses, so the count carries
twice and the status beat checks the upper bits. Nothing is excluded and no
line is left uncovered. The eleven runs take 4.0 s of simulation together
(2.7 s before), against the 40 s allowed.

A bucket buffer that stops storing
----------------------------------

The earlier mutant runs left ``bucket_buffer.sv:42`` alive (``count != 64``
inverted in the write enable). The buffer then never writes and passes every
request by its bypass, which is correct but slower. The same fault was planted
in a scratch copy of the RTL under ``build/cover/scratch``, with ``write``
tied low in every buffer and, in four more builds, in one buffer at a time.
None of the old case files failed, because at the hash's even spread the bank
queues and staging entries hide the missing 64 entries.

The buffers are there for stretches in which the hash sends more than a bank
can take, so the ``backpressure`` run now ends with such a window. It is built
to 60% load in 64-beat stretches that send lane 0 to bank 0 and lane 1 to
bank 1, then lanes 0 and 1 to banks 2 and 3. Four keys in five are new, and an
insert holds a bank for two cycles, so the two loaded banks fall behind by
about half a stretch and catch up in the next one. Both passes carry the
specification's rate floor of 1.6 IDs a cycle:

=============================  ==========  ============
RTL                            Build pass  Rewrite pass
=============================  ==========  ============
As committed                   1.7499      1.8641
No buffer stores               1.1269      not reached
Bank 0 buffer does not store   1.3804      not reached
Bank 1 buffer does not store   1.3656      not reached
Bank 2 buffer does not store   1.3913      not reached
Bank 3 buffer does not store   1.3932      not reached
=============================  ==========  ============

The figures are IDs a cycle. Each fault now fails the run at the build
status beat, for example::

   ERROR build_ids_per_cycle is 1.3913, under 1.600 at cycle 25512 (23215.465 ns)

A write port of the register files tied low while the count still moves loses
data instead, and the old ``workload``, ``backpressure`` and ``duplicates``
runs already fail on it (``status distinct count 4912, expected 4915``).

The same window sends a no-operation packet after every 32 beats in both
passes. The ``stream_in.sv:132`` survivor (``state == READY`` inverted in
``quiet_needed``) holds such a packet until the result path is empty, which
costs nothing in the build pass but brings the rewrite rate to 1.4140 in a
scratch build, under the floor.

Tracker entries alone on their row
----------------------------------

The second draw at the bank left ``tracker.sv:68`` alive: entry 11 left out of
the park decision. It shows only when entry 11 holds a fresh insert that is
the only entry of its row, and a second new key of that row issues in the
next cycle, before the first one writes. The ``tracker`` run has a third window
for this. In each bank, piles of 24 to 72 copies of one full row's keys hold
most entries, and pairs of new keys of a fresh row come between copies. A
trace of a scratch build shows the first key of a pair in every entry from 0
to 22 while its partner checks the row a cycle later. Entry 23 cannot take
part, because the partner needs a free entry of its own. Scratch builds with
entry 3, 11, 17, 20, 21 or 22 left out of the park decision all fail, for
example::

   ERROR tag 14: miss bit 1, expected 0 at cycle 20749 (18881.135 ns)

Mutants
-------

Only the first draw at the top was run on the old case files. The middle
column has the ``misses`` and ``backpressure`` changes, the last one the
``tracker`` change as well.

==============  =======  =========  ====================  ===========
Level and draw  Class    Old files  Misses, backpressure  All changes
==============  =======  =========  ====================  ===========
top, seed 1     all      29 of 30   29 of 30              29 of 30
top, seed 1     control  17 of 20   19 of 20              19 of 20
top, seed 2     all      not run    29 of 30              29 of 30
top, seed 2     control  not run    20 of 20              20 of 20
bank, seed 1    all      not run    30 of 30              30 of 30
bank, seed 1    control  not run    19 of 20              19 of 20
bank, seed 2    all      not run    29 of 30              30 of 30
bank, seed 2    control  not run    19 of 20              19 of 20
==============  =======  =========  ====================  ===========

The ``backpressure`` window caught ``bucket_buffer.sv:42`` and
``stream_in.sv:132`` at the top, and the third ``tracker`` window caught
``tracker.sv:68`` at the bank. The longer runs raise the mutant time with
three cores to 559 s and 381 s at the top and to 148 s and 154 s at the bank,
from 388 s, 435 s, 121 s and 129 s with the files of the middle column.

Survivors
---------

These survive the final case files, and no case file can reach them.

- ``scatter.sv:147`` (``lane1_older``, top, first draw). Lane 0 of a later
  beat then leaves its staging entry ahead of an older lane 1 entry of the
  same bank. The specification leaves the order within a bank and at the
  output free, and it bounds latency only without other traffic, so no port
  rule is broken.
- ``bank_port.sv:82`` (``open`` stuck at 1, top, first draw). The clamps close
  while the bank is held in reset and during the four settle cycles after it,
  and in RTL the bank outputs are then at their reset value of zero, which is
  what a closed clamp passes. Only a bank output that is unknown, as in the
  gate-level simulation that cuts VDD_DICT with the partition outputs forced
  unknown, tells the two apart. The bench may not reach inside ``dut``, so no
  RTL run can.
- ``dict_bank.sv:368`` (``!probe_valid`` or ``!stage_valid`` stuck at 1 in the
  clear's idle term, top second draw and bank first draw). The top sends
  ``ctl_clear`` only to a drained bank, so the probe and write stages are
  always empty when a clear starts, and the term is redundant in this
  design.
- ``rsp_queue.sv:122`` (``rsp_tag`` reloads while ``rsp_valid`` is low, bank
  second draw). The top reads ``rsp_tag`` only with ``rsp_valid``, and the
  bank port table gives no value for it between results, so only a bench of
  the bank alone with a rule for that value could show it.

Not checked
-----------

The rate floor of the bank-pair window is met with 9% margin (1.7499 against
1.6). A later change that slows the bank's insert path can fail it without a
fault in the buffers, and it should then be read as a rate miss under bursty
traffic. The gate-level runs were not part of this work.
