Tracker depth from the first synthesis
======================================

The specification plans 21,000 cells a bank with 16 tracker entries and
accepts a depth of 8 to 24 after trial synthesis. The bank was synthesized at
the three depths with Yosys and ABC mapped for a 909 ps delay target (SS
corner, RVT, five macros counted as cells).

=====  ======  =====  ===========
Depth  Cells   Flops  Clock gates
=====  ======  =====  ===========
8      11,318  3,317  28
16     12,379  4,040  36
24     14,843  4,779  44
=====  ======  =====  ===========

Every depth lies well below the estimate, so ``TRACKER_DEPTH`` is set to 24,
the nearest to 21,000 in the accepted range. The flow's own synthesis
(``make bank-synth``, LVT, RVT and SLVT) gives 13,959 cells at depth 24
(12,477 at depth 16 in its first run). No logic was added to reach the
estimate. The sustained rate at depth 24 is the one the workload run prints
(1.815 IDs a cycle in the build pass, 1.900 in its last third, 1.870 in the
rewrite pass), above the 1.6 target, so the deeper tracker costs nothing in
rate.

The tracker run shows that ordinary traffic holds at most three to five
entries at once, because new requests issue only when no retry, write-back
or continuation waits. Only piles of build hits to one row fill all 24
entries. The depth therefore buys margin for such piles, not rate.
