Rewrite latency survey
======================

``make latency-survey THREADS=12`` on the RTL, bench, model and case
generator of release 1.2 (unchanged since commit 6098088), on 28 December
2026. scripts/latency_survey.py writes its cases from the case generator's
helpers and runs the project's bench, built by Verilator with one added line
that prints each tag's input cycle, output cycle and latency. Every one of
its 114 bench runs ended in BENCH PASS: every result right, and every ID of
the random tables within the model's bound for it. The survey is a
measurement for this record and for the Interface specification's Rewrite
latency; neither sign-off nor CI runs it. Given a cell model file that does
not exist, it stopped with ``FAIL survey: the bench does not build``.

Repeats
-------

Key K stands in row d of a chain of one home row in bank 0 (row 6 behind a
full stash), and six keys P1 to P6 in home rows of the other banks. After a
rewrite pass over every key, each rewrite pass sends two beats with g idle
cycles between them (g = 0 to 19), and nothing else. Latency in cycles from
each tag's input handshake:

=====================================  ======  ============  ==========  ============  ============
Beats                                  Row d   First copy    Repeat,     Repeat,       Repeat,
                                               (L)           g = 0       g = 1         g = 5
=====================================  ======  ============  ==========  ============  ============
(K, P1), then (K, P2)                  0       10            12          11            7
                                       2       12            14          13            9
                                       3       13            15          14            10
                                       4       14            16          15            11
                                       5       15            17          16            12
                                       6       16            18          17            13
(P1, K), then (P2, K)                  each    as above      as above    as above      as above
=====================================  ======  ============  ==========  ============  ============

In all 360 passes of these two kinds and of the twin kind below, a repeat
in the later beat left at the later of 3 cycles after its first copy and 7
cycles after its own input handshake: max(L + 2 - g, 7) cycles.

With (K, K) and then (K, P1), lane 1 of the first beat (the twin) left in
the output beat of its first copy, except where P1's result, 10 cycles after
its handshake, was ready in the same cycle as K's (g = L - 11): then the
twin left 3 cycles after its first copy. Row 2 at g = 1: 15 cycles; row 3
at g = 2: 16; row 4 at g = 3: 17; row 5 at g = 4: 18; row 6 at g = 5: 19.
With row 0, P1's result never meets K's.

Runs of repeats in consecutive beats, with the key in row 0 and row 5:

==============================================  ==================================================
Beats                                           Repeats
==============================================  ==================================================
(K, P1) to (K, P6), one beat a cycle            each L + 2 (12 and 17), one a cycle
(P1, K) to (P5, K)                              the same
(K, K) four times                               twin with its first copy (L), then each pair of
                                                repeats L + 2, one pair a cycle
==============================================  ==================================================

Random runs of repeats
----------------------

The same settled dictionary, with K in row 0, 2, 3, 4 or 5, takes 40
rewrite passes in each of 40 bench runs (seeds 1 to 8). Each pass sends 2 to
6 beats, with 0 to 3 idle cycles between them (0 to 15 in about a third of
the passes), in one of five kinds. The survey compares each repeat in a
later beat with the Interface specification's row for it (Rewrite latency),
taking the observed output cycles of the repeats before it, and each twin
with the twin row.

==============================  ======  ============  ================  ================  =======
Kind                            Passes  Repeats in    Off their row     Twins off         Most
                                        later beats   (-1, +1 cycles)   their row         cycles
==============================  ======  ============  ================  ================  =======
(K, P) beats, K in lane 0       320     960           0, 0              none sent         L + 2
(P, K) beats, K in lane 1       320     934           0, 0              none sent         L + 2
(K, K), then (P, K) beats       320     967           0, 0              0 of 320          L + 3
(K, K), then (K, P) beats       320     965           14, 14            2 of 320, L + 4   L + 4
Repeats in both lanes           320     1,470         18, 43            0 of 128          L + 3
==============================  ======  ============  ================  ================  =======

"Most cycles" is the longest latency of any repeat over its first copy's L.
L + 4 came from the two twins off their row, both of a key in row 2 (16
cycles). L + 3 came from twins that met another result at rows 2 to 5, from
repeats in lane 1 behind such a twin, and, with repeats in both lanes, from
repeats held back at the output at rows 0, 2, 4 and 5. Each of the 32
repeats that left 1 cycle before its row left in the same cycle as the repeat
before it in its lane.

The row as it stood before this survey, with the 7 cycles after the handshake
applied to every repeat, put 34 of the 960 lane 0 repeats and 28 of the 934
lane 1 repeats a cycle later than they left (scored from the same logs). Each
of those joined repeats still waiting in its lane and left 6 cycles after its
handshake.

The latency run's tables with other seeds
------------------------------------------

The ``latency`` run of the bench draws its tables with the case generator's
seed 2 (INFO lines in runs/bench_and_mutants.rst): worst 32 cycles at 90%
load, 17 at 75%, 13 at 60%, and 17 on the crafted chains. The same run with
the seeds 3 to 42 in its place, each ID looked up alone:

===================  ==========  ==============  ===========================  ==================
Table                IDs a seed  Worst, range    Seeds with an ID over 15     IDs over 15, all
                                 over 40 seeds                                seeds (hits,
                                                                              misses)
===================  ==========  ==============  ===========================  ==================
Crafted chains       232         17 (each)       40                           480, 321
Random, 60% load     600         12 to 15        0                            0, 0
Random, 75% load     750         15 to 25        39                           0, 185
Random, 90% load     900         31 to 118       40                           280, 3,192
===================  ==========  ==============  ===========================  ==================

Tables at 60% load with 3,000 misses drawn (seeds 3 to 12): worst 14 or 15
cycles, and 16 cycles for 1 of the 3,000 misses with seed 7. So even at the
specification's 60% load a miss along six full rows takes more than 15
cycles, rarely.

The full summary is build/latency_survey/summary.txt, which the command
writes; it is not kept in the repository.
