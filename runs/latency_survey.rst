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

Repeats in both lanes: sweeps
-----------------------------

The random runs above sent no pass in which a beat waited for room in the
repeat queue and none longer than six beats, so their offsets of at most one
cycle are those of that sample only. Sweeps on 29 December 2026, on the RTL
of commit b7b5d62 (unchanged since commit 6098088), timed repeats in both
lanes further. They ran the bench as the survey builds it, with two more
trace lines (the cycle in which each beat passes the scatter, and the turn
of the run order at each input handshake), on cases written with the
survey's helpers by a driver that is not kept in the repository, four bench
runs at a time. Every bench run ended in BENCH PASS.

The dictionary is settled as under Repeats, with K in row d of bank 0 and
the P keys in home rows of banks 1 to 3. Each pass sends beats (K, P),
(P, K) and (K, K), K in the first beat and every later K a repeat, each P
different from the key in the same lane of the beat before, with the output
always ready:

=====  ==================================================================  ===============
Sweep  Passes                                                              Passes a row
=====  ==================================================================  ===============
A      Every pass of 2 to 5 beats with 0 to 3 idle cycles between beats,   56,160
       each started at four cycles, one at each turn of the run order
B      The same for 2 to 6 beats with 0 to 2 idle cycles                   111,960 (row 2:
                                                                           one short)
C      Random, 2 to 9 beats, 0 to 3 idle cycles (up to L + 3 in about a    48,739 to
       third of the passes), P keys of the banks in six orders             49,108
D      Random blocks, 2 to 5 blocks of 1 to 20 beats of one kind, up to    5,985 to 5,994
       60 beats
=====  ==================================================================  ===============

Each repeat in a later beat is scored against the Interface specification's
row for it, taking the observed output cycles of the repeats before it, and
each twin in the first beat against the twin row. A beat waited when it
passed the scatter later than two cycles after its input handshake. Results
of sweeps A to C, in cycles:

=====  ==  ===============  ===========  ============  ===========  ================
Row d  L   Most, any        Off the row  Off the row,  Twin, off    Most, a lookup
           repeat           (least)      beat waited   its row      in a beat that
                                                                    waited
=====  ==  ===============  ===========  ============  ===========  ================
0      10  15 (L + 5)       3 (-1)       7             0            16
1      11  16 (L + 5)       3 (-1)       7             2            18
2      12  17 (L + 5)       3 (-1)       7             2            19
3      13  18 (L + 5)       3 (-1)       8             2            20
4      14  19 (L + 5)       3 (-1)       8             2            20
5      15  20 (L + 5)       3 (-1)       8             2            21
=====  ==  ===============  ===========  ============  ===========  ================

The first copy left after L cycles in every pass. Every repeat that left a
cycle before its row left in the same cycle as the repeat before it in its
lane. Sweep D found offsets of up to 4 cycles (rows 2 and 4) where the beat
did not wait and up to 7 where it did, and repeats of up to 33 cycles (row
5), because the offsets add up over a long pass. The cases that the
Interface specification's earlier text did not match left as follows, with
the beats at the cycles given from A:

===============================================  ==================================================
Case                                             Observed
===============================================  ==================================================
Row 2: (K, P1) at A, (K, P2) at A+3, (K, P3) at  The lane 1 repeat of A+9 leaves at A+19, 2 cycles
A+5, (K, K) at A+7, (P4, K) at A+8, (P5, K) at   after its row (A+17), in 7 of 8 starts, and at
A+9                                              A+18 in the other
Row 4: the same beats at A, A+2, A+3, A+6, A+7,  The lane 1 repeat of A+10 leaves at A+21, 2 cycles
A+10                                             after its row (A+19), in 6 of 8 starts, and at
                                                 A+20 in the others
Row 5: (K, K) at A, (K, P1) at A+1, (K, P2) at   The twin leaves at A+18, or at A+19 (19 cycles)
A+5, (K, P3) at A+8                              with the repeat of A+1 at A+18, by the start
===============================================  ==================================================

Long passes at one beat a cycle, each started at eight cycles, most cycles
of any repeat over the eight:

===========================================  =====  =====
Beats, repeated                              Row 0  Row 5
===========================================  =====  =====
(K, K) 6 times, (K, P) 6 times; 40 times     91     94
(K, K) 3 times, (K, P) 3 times; 60 times     77     77
(K, K) 10 times, (K, P) 10 times; 20 times   51     54
(K, K) 4 times, (K, P) 8 times; 30 times     81     77
(K, K) 6 times, (P, K) 6 times; 40 times     14     20
===========================================  =====  =====

In the first of these, with K in its home row, the repeats took 16 cycles in
the first 24 beats at every start, 30 cycles in beats 72 to 95 of one start,
and 91 at the most. With K in row 5, one start rose to 85 cycles by beat
353 and fell back from beat 354, where beats began to wait for a run. No bound was found for such
repeats, and none is proven.

Not covered: lookups in K's own bank (3,000 random passes at row 5, outside
these tables, held K's own lookup a cycle behind a lookup ahead of it in
that bank, so the rows' L no longer applied), lookups outside their home
rows, misses and late keys as first copies, repeats of two different keys in
one pass, passes longer than 480 beats (but for the one pattern of the next
section), and any stall of ``m_axis_tready``.

The long pass of the Interface specification's example
-------------------------------------------------------

On 30 December 2026, on the RTL of commit ffc0d18 (unchanged since commit
6098088), the bench as the survey builds it (its one trace line, no other)
ran the Interface specification's example of a long pass: six beats (K, K)
and six beats (K, P), repeated, one beat offered in every cycle, the output
always ready, each P a key in its home row and different from the P before
it. K stood in its home row or in row 5 of a chain in bank 1 with the P keys
in banks 0, 2 and 3, and again in bank 0 with the P keys in banks 1 to 3.
Passes of 480 beats started at eight cycles (0 to 7 idle cycles before the
first beat), passes of 4,800 beats (the same twelve beats 400 times) at
four. The 48 bench runs came from a driver written with the survey's helpers
that is not kept in the repository, eight at a time, and every one ended in
BENCH PASS. A beat waited when the handshake after it came later than the
next cycle. Both banks of K gave the same figures:

==========  ======  ======  ===================  ==========  =============  ============
Beats       Row of  Starts  Beats that waited    Most, any   Most, a        Most, a
            K                                    repeat      lookup in a    lookup in
                                                             beat that      another beat
                                                             waited
==========  ======  ======  ===================  ==========  =============  ============
480         0       8       14 to 18             73 to 91    22             13
480         5       8       17 to 19             76 to 94    22             14 or 15
4,800       0       4       173 to 176           94          22             15
4,800       5       4       176 or 177           94          22             15
==========  ======  ======  ===================  ==========  =============  ============

Each P alone leaves after 10 cycles, so a lookup in a beat that waited took
up to 12 cycles more than the table of the Interface specification gives,
where the sweeps above found 11, and 22 cycles where they found 21 at most.
With K in its home row, the P of beat 354 took 22 cycles at every start of
the passes of 480 beats. At the start with no idle cycles before the first
beat, counted from the handshake of beat 354, the handshakes of beats 348 to
356 came at -12, -11, -10, -9, -8, -4, 0, 4 and 8 cycles, and the lane 0
repeat of K in beat 354 left after 19 cycles. The first beat to wait
was beat 16 in every run. No repeat took more than 94 cycles in the passes
of 4,800 beats, with K in its home row as well, where the passes of 480
beats gave 91 at most. These are the largest figures of these 48 runs, not
bounds.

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
