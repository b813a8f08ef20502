Interface specification
=======================

The hash ID dictionary (``id_dict``) turns 64-bit vertex IDs into dense 32-bit
global IDs for one ingest channel. The host streams each window's edges twice
on a 128-bit AXI4-Stream input, two IDs per beat. In the build pass every
distinct ID gets a local ID from the bank that its hash selects. After the
build pass the four bank counts are summed into bank offsets. In the rewrite
pass every ID is looked up again and leaves on the 128-bit output stream as
its 24-bit sequence tag and its global ID, which is the window base plus the
bank offset plus the local ID, modulo 2^32.

Everything is synchronous to the rising edge of ``clk``. Every reset is
synchronous and active low.

Top-level ports
---------------

===================  ====  =====  ==========================================================
Port                 Dir   Width  Description
===================  ====  =====  ==========================================================
``clk``              in    1      Core clock, 909 ps in ``func``, 10 ns in ``scan_shift``
``rst_n``            in    1      Synchronous reset, active low, at least 2 cycles
``s_axis_tdata``     in    128    Lane 0 is bits 63:0, lane 1 is bits 127:64
``s_axis_tvalid``    in    1      Input beat valid
``s_axis_tready``    out   1      Input beat accepted when high with ``s_axis_tvalid``
``s_axis_tlast``     in    1      Last data beat of a pass
``s_axis_tuser``     in    1      Beat is a configuration packet
``m_axis_tdata``     out   128    Two result lanes, lane 0 in bits 63:0
``m_axis_tvalid``    out   1      Output beat valid
``m_axis_tready``    in    1      Output beat taken when high with ``m_axis_tvalid``
``m_axis_tlast``     out   1      Last beat of a pass (set on every status beat)
``m_axis_tkeep``     out   16     Byte enables: 16'h00FF for one result, 16'hFFFF otherwise
``m_axis_tuser``     out   1      Beat is a status beat
``pwr_iso_en``       in    1      Isolation enable from the power controller, active high
``pwr_dict_ready``   out   1      The power sequence has finished (a window start's clear leaves it high)
``pwr_dict_idle``    out   1      No request, result or clear is in flight in any bank
``scan_en``          in    1      Scan shift enable, also the clock gates' test enable
``scan_in``          in    10     Scan chain inputs
``scan_out``         out   10     Scan chain outputs
===================  ====  =====  ==========================================================

Scan chain bits 1:0 belong to the top (VDD). Bits 2b+3:2b+2 belong to bank b
(VDD_DICT), and their outputs are ANDed with ``scan_en``. Scan runs with
``VDD_DICT`` on. In ``func`` mode ``scan_en`` is low, so ``scan_out[9:2]`` read
low whether the banks are on or off, and ``scan_out[1:0]`` carry no
information.

The input stream
----------------

A beat with ``s_axis_tuser`` low is a data beat and carries two vertex IDs,
lane 0 in bits 63:0 and lane 1 in bits 127:64. Every data beat carries exactly
two IDs. Within a pass, lane 0 of the n-th data beat (counting from 0) gets the
sequence tag 2n and lane 1 gets 2n+1, modulo 2^24. The tag counter restarts at
0 with every pass start.

A beat with ``s_axis_tuser`` high is a configuration packet:

=========  =========================================================
Bits       Field
=========  =========================================================
1:0        Opcode: 0 no operation, 1 window start, 2 build pass
           start, 3 rewrite pass start
31:2       Zero
63:32      Window base ID (window start only)
127:64     Zero
=========  =========================================================

``s_axis_tlast`` on a data beat ends the open pass. It has no meaning on a
configuration packet.

Window and pass sequence
~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps one window state:

================  ==================================================================
State             Meaning
================  ==================================================================
no window         After reset or an abort. Pass starts are ignored.
ready             Tables cleared by a window start. No pass has run.
build             A build pass is open.
built             The build pass has ended and the offsets are summed.
rewrite           A rewrite pass is open.
================  ==================================================================

Data beats outside an open pass are accepted and discarded.

A window start is accepted in any state. If a pass is open, that pass is first
closed as an abort (see below). The block then lowers ``s_axis_tready`` until
every request of the previous window has left the block, clears every bank's
table, stash, dense count, late count and overflow bit, and loads the window
base. The window is then ready. Each window therefore starts from empty tables
and its global IDs are dense from its base.

A build pass start is accepted in the ready state and opens the build pass.
Data beats of the build pass insert their IDs. The data beat with
``s_axis_tlast`` ends the pass. The block sums the offsets only after that beat
has left the input slice, the hash pipeline, the staging registers, the bucket
buffers and the bank port registers, and every bank is drained. It then sends
the build status beat and enters the built state.

A rewrite pass start is accepted in the built state, and also in the ready
state, where every lookup misses. A configuration packet that arrives while
the build pass is still being drained is accepted and held, with
``s_axis_tready`` low behind it, until the offsets are summed, and then acts
as in the built state. Data beats
of the rewrite pass return one result for each ID. The beat with
``s_axis_tlast`` ends the pass, and the rewrite status beat follows the pass's
last result. The window is then in the built state again,
so the host can run another rewrite pass over the same dictionary.

Any other configuration packet is a sequence error: a build pass start in the
built or rewrite state, and any pass start while a pass is open. A sequence
error closes an open pass as an abort. Each sequence error sends an abort
status beat and leaves the block with no window. A no-operation packet does
nothing.

An abort drops every ID of the open pass that has not yet produced a result,
sends an abort status beat after the results that were already on their way
to the output, and leaves the block in the no-window state. Beats that a DMA
engine still holds after an abort or a reset therefore arrive outside an open
pass and produce no insert and no result.

Every abort request sends an abort status beat of its own: each sequence error
and every rise of ``pwr_iso_en``. Up to 255 abort beats can wait behind the
output register, and a further abort request while 255 wait there sends no
beat.

The output stream
-----------------

Each 64-bit result lane has this format:

=========  ======================================
Bits       Field
=========  ======================================
31:0       Global ID
55:32      Sequence tag
56         Miss: the ID is not in the dictionary
63:57      Zero
=========  ======================================

A result beat carries one or two results. With one result it is in lane 0,
lane 1 is zero and ``m_axis_tkeep`` is 16'h00FF. Result beats have
``m_axis_tuser`` and ``m_axis_tlast`` low. The global ID of a miss is zero.

Every pass ends with one status beat (``m_axis_tuser`` and ``m_axis_tlast``
high, ``m_axis_tkeep`` 16'hFFFF):

=========  ==========================================================
Bits       Field
=========  ==========================================================
1:0        Kind: 1 build pass done, 2 rewrite pass done, 3 abort
5:2        Overflow bit of each bank (bit 2 is bank 0)
7:6        Zero
31:8       Results with the miss bit in this rewrite pass, repeats included,
           modulo 2^24 (0 for build and abort)
63:32      Distinct IDs in the window (sum of the four counts)
79:64      Late keys in the window, over all banks
127:80     Count of each bank, 12 bits each (bits 91:80 are bank 0)
=========  ==========================================================

A reset sends no status beat. A rise of ``pwr_iso_en`` sampled while the reset
acts sends no status beat, and a reset drops an abort beat that has not been
taken. The abort beat of a rise of ``pwr_iso_en`` has kind 3 and its overflow
and count fields read zero. The overflow and count fields of any other abort
beat are free.

Results of one pass may leave in any order, and every tag leaves exactly
once. The host matches results to IDs by tag.

Hashing and placement
---------------------

Each ID is folded to 32 bits (bits 63:32 XOR bits 31:0) and multiplied by the
odd constant 32'h9E3779B1, keeping the low 32 bits of the product as the hash.
Hash bits 31:30 select the bank and bits 29:22 the home row.

A bank's table has 256 rows of eight slots. Key macro k holds slots 2k (bits
63:0) and 2k+1 (bits 127:64) of a row. The valid and ID macro holds slot s in
bits 16s+15:16s, with the valid bit in bit 16s+15 and the 12-bit local ID in
bits 16s+11:16s.

A probe reads the home row and then the following rows, modulo 256. A row that
holds the key (a valid slot with an equal key) ends the probe as a hit. A row
without the key that has an empty slot ends the probe as a miss, and in the
build pass the key is inserted in the lowest empty slot of that row with the
bank's next dense count as its local ID. A row whose eight slots are valid and
that does not hold the key continues the probe into the next row. A bank holds
at most 2,048 keys in its table and 8 in its stash, so local IDs run from 0 to
2,055 and are 12 bits wide.

The stash has eight entries (key and local ID) and is compared with the key in
every row read. A build probe that finds rows 0 to 5 of its chain (counted from
the home row) full and without the key puts the key in the stash, if it has a
free entry, instead of reading row 6. With the stash full the probe continues
along the chain, and such a key counts as late. A probe that has read all 256
rows ends: in the build pass the key is dropped and the bank's overflow bit is
set until the next clear, and in the rewrite pass the ID is a miss.

Local IDs of a bank are dense, from 0 to count-1, in the order in which inserts
finish. That order is free, so the bench checks that each distinct key of bank
b gets exactly one ID in bank b's range, that equal keys get equal IDs in both
passes, and that every tag comes back once.

Requests that meet
------------------

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
Same key twice in one pass             Both copies get the same local ID, and the count rises once.
Same key in both lanes of a beat       Lane 1 is a repeat of lane 0.
Same key in consecutive beats of       The later copy is a repeat. In the build pass a repeat is
one lane                               dropped. In the rewrite pass it is not sent to a bank and
                                       leaves with the first copy's global ID and miss bit.
First key of a pass, window or after   Never a repeat: the previous-key registers are invalid after
an abort or reset                      a window start, a pass start, an abort and a reset.
Two keys for one row in flight         The later probe waits until the earlier one has written or
                                       hit, so both see the row as if they had run one after the
                                       other.
Both lanes to one bank in one beat     Both are queued for that bank, lane 0 first.
Output order                           Free. Every tag leaves once.
Local ID order within a bank           Free, dense from 0.
=====================================  ==============================================================

Rewrite latency
---------------

With no other traffic, a rewrite ID that is looked up in a bank leaves 10
cycles after its input handshake, plus one cycle for each row that its lookup
reads after the home row. The lookup compares the stash with every row read
and ends at the row that holds the key, at the first row with an empty slot,
or after 256 rows:

===========================================  ==============================
ID                                           Cycles
===========================================  ==============================
Key in the stash                             10
Key in row d of its chain (home row d = 0)   10 + d
Miss, first row with an empty slot is row d  10 + d
Miss, every row full                         265
===========================================  ==============================

A repeat (Requests that meet) is not looked up. It waits for its first
copy's result and leaves as follows, with no traffic other than its first
copy, its other repeats and the other lane of their beats. A lane 1 repeat
of lane 0 in the same beat is called a twin. L is the first copy's latency
from the table above, and g the idle cycles between the input handshakes of
the repeat and its first copy (0 for consecutive beats):

=============================================  ================================================
Repeat                                         Leaves
=============================================  ================================================
Twin                                           In the output beat of its first copy (latency L),
                                               or 3 cycles after it (L + 3) when another result
                                               is ready for the output in the cycle in which
                                               the first copy's result is
Repeat in a later beat                         At the latest of: 3 cycles after its first copy,
                                               1 cycle after the repeat in the same lane of the
                                               beat before, and 7 cycles after its own input
                                               handshake. The 7 cycles do not apply when the
                                               repeat in the same lane of the beat before
                                               leaves 5 or more cycles after this handshake, or
                                               3 or more when it is a twin that left with its
                                               first copy.
=============================================  ================================================

The repeats in one lane of successive beats, with or without idle cycles
between the beats, wait together in the repeat queue and leave one a cycle.
A repeat that joins repeats still waiting there can leave 6 cycles after its
handshake, and one that waits alone takes at least 7. Alone, a repeat in a
later beat therefore takes max(L + 2 - g, 7) cycles. In a run of repeats in
consecutive beats each repeat takes L + 2 cycles, also where its handshake
comes 4 or fewer cycles before its first copy leaves. For example, a key in
row 4 followed by its repeats in lane 0 of the next three beats leaves after
14 cycles, and the repeats leave after 16 cycles each, one a cycle.

The rows hold where the repeats in later beats stand in one lane and a twin
is followed by repeats in lane 1 only, and the latency survey
(runs/latency_survey.rst) found every such repeat on its row. Where repeats
stand in both lanes, or a twin is followed by repeats in lane 0, the rows do
not hold, because of the order in which the repeat queue and the output take
results:

- The output takes two results a cycle: the oldest waiting repeat, then the
  bank results, then the next repeat. While a bank result is ready in every
  cycle, repeats leave one a cycle however many wait.
- The repeat queue moves at most one repeat a cycle from each run, two in
  all, into a four-entry output queue, and only in a cycle in which that
  queue holds two or fewer. Which of two ready runs moves first turns every
  cycle. The output can therefore take a single result in a cycle in which
  repeats wait.
- The repeat queue holds six leader slots and four runs, and takes a beat
  only while two of each stay free after the beat before. Otherwise the next
  beat waits in the hash pipeline, with ``s_axis_tready`` falling behind it,
  until a run has emptied. A run starts with the first repeat in each lane
  and with a twin of a repeat after a lookup in lane 1, so three runs can be
  in use a few beats into a pass. Every ID of the waiting beat leaves later,
  lookups included.

Counted from the observed output cycle of the repeat before it, a repeat in a
later beat whose beat did not wait left up to 4 cycles after its row, or 1
cycle before it, in the same cycle as the repeat before it in its lane. One
whose beat waited left up to 8 cycles after its row, and a lookup in such a
beat took up to 11 cycles more than the table above gives (12 in the long
pass of the example below). A twin left up to
2 cycles after its row. These are the largest offsets that the latency survey
found over every pass of up to five beats with 0 to 3 idle cycles between
them and of up to six beats with 0 to 2, each started at four cycles (one at
each turn of the run order), and over random longer passes. They are not proven bounds.

The offsets add up, because each row counts from the repeat before it. Where
beats with the key in both lanes alternate with beats of the key and a
lookup, one beat a cycle, the input offers two IDs a cycle, as many as the
output takes, and every cycle in which the output takes a single result
delays every later repeat by a cycle. For example, six beats (K, K) and six
beats (K, P), repeated 40 times with K in its home row, gave repeats of 16
cycles in the first 24 beats and of up to 91 cycles later in the pass, and
with K in row 5 up to 94 cycles. Their latency grew with the length of the
pass in the survey until beats began to wait for a run of the repeat queue,
and the same twelve beats repeated 400 times (4,800 beats) gave up to 94
cycles with K in either row. None of these is a proven bound, so no bound is
given for them, and their largest latency was not found.

Keys within row 5 and misses that reach an empty slot by row 5 therefore
leave within 15 cycles when they are looked up alone. These IDs take longer:

- a repeat in a later beat of a key in row 4 or 5, up to L + 2 cycles (16 or
  17), which each repeat of a run in consecutive beats takes
- a twin of a key in rows 3 to 5 that meets another result, and a repeat in
  lane 1 of a later beat behind it, up to L + 3 cycles (16 to 18)
- where repeats stand in both lanes, or a twin is followed by repeats in
  lane 0, a repeat of a key in any row, with no bound (in passes of up to six
  beats, up to L + 5 cycles, 20 for a key in row 5)
- every ID of a beat that waits for a run of the repeat queue, with no bound
  given (22 cycles for a key in its home row in the long pass of the example
  above)

A late key (stored past row 5), a miss along a longer run of full rows, and
their repeats take more.

Reset and power sequence
------------------------

``rst_n`` must be low at the rising edge of ``clk`` for at least 2 cycles. The
top registers it once before it fans out, so the reset acts from the second
edge at which ``rst_n`` is low. A beat offered at the first such edge is
accepted and discarded. From the cycle after that first edge
``s_axis_tready``, ``m_axis_tvalid`` and ``pwr_dict_ready`` are low, because
they are gated with the registered reset. The reset
resets every register of the top, empties every buffer, drops every result,
lowers ``m_axis_tvalid`` and ``s_axis_tready``, and starts the power sequence.

A rising ``pwr_iso_en`` starts the same sequence without resetting the top's
window registers: it aborts the window (abort status beat after the results
already on their way), empties the bucket buffers and the repeat queue, and
waits for the output to take the abort beats. ``pwr_iso_en`` may stay high for
any number of cycles, and a pulse of one cycle is enough to start the
sequence. An isolation also drops the beats that wait in the input slice,
which can hold the beat accepted at the first edge at which ``pwr_iso_en`` is
high and the one before it. A configuration packet among them does not act.

The sequence sets ``iso_hold``, which closes the clamps on every bank output,
and holds the banks' reset, with the bank ports' credit counters and boundary
registers, for as long as ``pwr_iso_en`` or ``rst_n`` is active and for 16
cycles after both are released. It then releases the bank reset, waits 4
cycles for the bank boundary registers to settle, opens the clamps and clears
every table (256 cycles). ``s_axis_tready`` and ``pwr_dict_ready`` are low from
the start of the sequence until the clear has finished. ``pwr_dict_ready``
rises 274 to 300 cycles after the later release of ``rst_n`` and
``pwr_iso_en``, or at the edge after the output has taken the last abort beat,
if that is later. The block is then in the no-window state. A top reset
therefore always resets and clears the banks, also at power-on.

``pwr_dict_idle`` is high when every bank is drained and no clear runs. On
isolation, ``pwr_dict_idle`` is set at the edge after the first edge at which
``pwr_iso_en`` is high.

The clamps are driven by ``iso_hold``, a register, so they close one edge after
the first edge at which ``pwr_iso_en`` is sampled high. Bank outputs are still
taken at that first edge. ``VDD_DICT`` may therefore be cut after the first
rising edge of ``clk`` at which ``pwr_iso_en`` is high, and must be on again,
with ``pwr_iso_en`` still high, for at least one cycle before ``pwr_iso_en``
falls.

Bank partition ports
--------------------

Each bank (``dict_bank``, instances ``u_bank0`` to ``u_bank3``) registers every
port at its boundary. Every output is active high and low after reset, so a
clamped bank reads as idle, with no results and no credits.

==================  ====  =====  =========================================================
Port                Dir   Width  Description
==================  ====  =====  =========================================================
``clk``             in    1      Core clock
``rst_n``           in    1      Bank reset from the top's power sequence, at least 16 cycles
``req_valid``       in    1      Request valid, one request a cycle at most
``req_key``         in    64     Key
``req_tag``         in    24     Sequence tag
``req_row``         in    8      Home row
``req_rewrite``     in    1      1 for a lookup (rewrite pass), 0 for an insert
``req_credit``      out   1      Pulse: one request slot has been freed
``rsp_valid``       out   1      Result valid (lookups only)
``rsp_tag``         out   24     Sequence tag of the lookup
``rsp_local_id``    out   12     Local ID (zero on a miss)
``rsp_miss``        out   1      The key is not in the table or stash
``rsp_credit``      in    1      Pulse: the top has freed one result slot
``ctl_clear``       in    1      Pulse: start a table clear
``sts_count``       out   12     Dense count (keys inserted since the last clear)
``sts_busy``        out   1      A request, write or clear is in flight in the bank
``sts_overflow``    out   1      A key was dropped since the last clear
``sts_late``        out   12     Keys stored past row 5 of their chain since the last clear
``scan_en``         in    1      Scan shift enable
``scan_in``         in    2      Scan chain inputs
``scan_out``        out   2      Scan chain outputs (low until the chains are stitched)
==================  ====  =====  =========================================================

Flow control is by credits in both directions. The top holds 8 request
credits for each bank and the bank holds 8 result credits, both full after
reset. The top sends a request only with a credit in hand, and the bank sends
a result only with a credit in hand. The bank returns a request credit in the
cycle in which the request leaves its queue, and raises ``sts_busy`` in that
same cycle, so the credit and the busy bit reach the top together. A bank is
drained when all 8 request credits are back and ``sts_busy`` is low in the
same cycle. ``sts_count``, ``sts_late`` and ``sts_overflow`` are final no
later than the cycle in which ``sts_busy`` falls.

An insert request produces no result. A lookup produces exactly one result.
Lookups and inserts may be mixed, and each lookup sees exactly the inserts sent
before it.
``ctl_clear`` is sent only to a drained bank. During the clear the bank takes
no requests and ``sts_busy`` is high. The clear sets the dense count, the late
count and the overflow bit to zero and empties the stash.

A bank reset alone empties the bank's queues, tracker and pipeline, zeroes its
counts and overflow bit and leaves the table macros as they are, so the top
always follows it with a clear.
