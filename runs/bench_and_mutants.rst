Testbench and mutants
=====================

The bench runs ten named cases plus a tracker case (eleven runs), all against the reference
model, in under 40 s of Verilator time together. On the first integration
three runs failed on the RTL:

====================  =========================================================  ==============================================
Run                   Failure                                                     Fix in the RTL
====================  =========================================================  ==============================================
latency               a lane-1 repeat of lane 0 left 16 cycles after its input   the repeat leaves in lane 1 of its leader's beat
resets                ``pwr_dict_ready`` high one cycle into the reset           output gated with the registered reset
isolation             a window start taken at the isolation edge survived        the isolation abort empties the input slice
====================  =========================================================  ==============================================

After the fixes every run passes. The workload run prints
``build_ids_per_cycle`` 1.8153, ``build_tail_ids_per_cycle`` 1.8998 and
``rewrite_ids_per_cycle`` 1.8700, and the latency run
``rewrite_latency_cycles`` 15.

The first mutant draw caught 22 of 30 mutants over all modules and 16 of 20
in control logic at the top, and 21 of 30 at the bank. The bench then gained
rewrite repeats under output backpressure, isolation while repeats wait
followed by a full window, rate checks against the 1.6 target, deep tracker
occupancy and stash lookups of local IDs 2,048 and above. The mutant run then
caught 29 of 30 and 18 of 20 at the top, and 30 of 30 and 19 of 20 at the bank
(first draw). A second draw (``--seed 2``) caught 29 of 30 and 20 of 20 at the
top and 29 of 30 and 19 of 20 at the bank. The final top mutant run took
402 s and the bank run 120 s with five cores.

Survivors at the top, first draw:

- ``scatter.sv:147`` (``lane1_older``): swaps the queue order of lane 1 of
  one beat and lane 0 of the next. The specification leaves that order free,
  so no port shows it.
- ``stream_in.sv:132`` (``quiet_needed``): changes only when
  ``s_axis_tready`` rises in the ready state, where the result path is
  already idle.
- ``bucket_buffer.sv:42`` (``count != 64`` inverted in the info-store
  write): the buffer then passes every request by bypass, which changes only
  stalls at this load.

Survivors at the bank and in the second draw:

- ``dict_bank.sv:368`` (the clear's idle term ignores the probe stages):
  redundant, because a clear starts only on a drained bank.
- ``tracker.sv:68`` (one entry's row match left out of the park decision,
  second draw): needs that entry to be the only one of its row while two new
  keys of the row issue back to back at about twelve occupied entries. Three
  crafted patterns reached that state too rarely, so it is listed as a miss
  of the bench.
- ``rsp_queue.sv:122`` (``rsp_tag`` reloads while ``rsp_valid`` is low,
  second draw): the top reads ``rsp_tag`` only with ``rsp_valid``, so no port
  shows it.

A weakness found on the way: the bucket-buffer survivor shows that the bench
has no check that fails when a bucket buffer stops storing. On bursty
single-bank traffic the rates with and without that fault differ by less than
the run-to-run spread, so no rate floor separates them.

Later case data (the Coverage record) kills ``stream_in.sv:132``,
``bucket_buffer.sv:42`` and ``tracker.sv:68``, and makes the backpressure
run fail on a bucket buffer that stops storing, through its rate floor.
``scatter.sv:147``, ``dict_bank.sv:368`` and ``rsp_queue.sv:122`` still
survive, with ``bank_port.sv:82`` (``open`` stuck at 1), which only the
gate-level power-cut simulation can show.

Abort beats, reset edge and the latency run (commit 906df8d)
------------------------------------------------------------

Two faults of the top were found by stimulus outside the bench.
An abort request that came while an abort beat waited was merged into it,
so two rises of ``pwr_iso_en``, or a sequence error and then a rise, gave
one abort beat. A rise of ``pwr_iso_en`` at the first edge after a reset
gave none. The bench now owes one abort beat for every abort request and
fails when ``pwr_dict_ready`` rises with one owed. On the RTL of 6742d1f,
before the mends of 3bd72ec, its new cases fail:

.. code-block:: text

   fail run/test=isolation: ERROR pwr_dict_ready rose with 1 abort beats not taken at cycle 11534
   fail run/test=resets: ERROR pwr_dict_ready rose with 1 abort beats not taken at cycle 119866

Each case alone failed there too (two pulses, a sequence error then a
pulse, the gap sweep, pulses during the drain, 255 owed beats, and a rise at
the first and second edge after resets of 2 and 3 cycles); all pass on
3bd72ec.

The ``latency`` run had filtered its misses to probes that end by row 5 and
stopped its crafted chains where the stash takes over, so its figure was 15
by construction. It now draws keys and misses of random tables at 60%, 75%
and 90% load without filtering, each ID under its own bound from the model.
Its INFO lines on 906df8d:

==========================  ====================  =====================  =========
Table                       IDs (hits, misses)    Over 15 (hits, misses)  Worst
==========================  ====================  =====================  =========
Crafted chains (2.4% load)  232 (200, 32)         12, 8                  17
Random, 60% load            600 (400, 200)        0, 0                   13
Random, 75% load            750 (500, 250)        0, 2                   17
Random, 90% load            900 (600, 300)        14, 87                 32
==========================  ====================  =====================  =========

The goal of at most 15 cycles therefore fails (32), and it is listed in
signoff/pending. The new run no longer sent the repeats that killed
``repeat_queue.sv:202`` (``bank_match`` stuck at 1), which then survived.
Repeats of keys that hit past their home row, in the ``sequence`` run, kill
it again (``ERROR tag 74: miss bit 1, expected 0``).

Sign-off of top run 18 on 906df8d: mutants 29 of 30 (one more proved
equivalent) and 19 of 20, with ``scatter.sv:147`` and ``bank_port.sv:82``
surviving as before; coverage 100% of 1,026 lines and 428 branches; bench
14 of 14. The bank's run gives 30 of 30 and 19 of 20 (``dict_bank.sv:369``,
the clear's idle term, survives).

Checks seen to fail on bad input: the latency bounds lowered by one cycle
(``tag 4 left 17 cycles ..., over 16``), an isolation beat with its
overflow bits set (``isolation abort beat with overflow bits or counts``),
a count of owed beats one too high (``unexpected status beat``), a build
start during the drain taken as if it did not act (``unexpected status
beat``), and the input slice's allowance removed (``pwr_dict_ready rose
with 1 abort beats not taken``).

Weakness: the bench leaves the late count unchecked in the random tables
at 75% and 90% load, where it depends on the order of inserts.
