Design plan
===========

The hash ID dictionary (``id_dict``) gives every distinct 64-bit vertex ID of
a window a dense 32-bit global ID. The graph ingest accelerator has eight of
these dictionaries, one per ingest channel. The host streams each window's
edges twice. In the build pass each distinct ID is inserted into one of four
hash tables (the banks) and gets the next local ID of that bank. The four bank
counts are then summed into bank offsets. In the rewrite pass each ID is
looked up again and leaves with its sequence tag and its global ID, which is
the window base plus the bank offset plus the local ID.

The design has two levels. The top, ``id_dict``, holds the stream logic, the
hashing, the bucket buffers, the result path and the power sequencing, and
stays on VDD. The four banks are hardened partitions (``dict_bank``, instances
``u_bank0`` to ``u_bank3``) on VDD_DICT, which the board regulator switches off
between ingest jobs. The ports, the configuration packet, the status beat, the
window and pass states and the reset sequence are defined in the Interface
specification. This plan explains how the design meets it, and derives its
sizes, floorplan, clocking and margins.

The sizes are counted in standard cells. The estimates were made before the
RTL. The measured figures come from the flow's flat synthesis (Yosys counts
the macros as cells too, so its reports read 14,692 and 24,774) and from the
final databases of bank route run 5 and top run 9, with tap, fill and decap
cells left out.

======================  ========  ===========  ============  ===========================
Part                    Estimate  Synthesized  Final layout  Macros
======================  ========  ===========  ============  ===========================
Top, own cells          15,000    24,762       29,376        8 ``fakeregfile_64x64``
Bank, each of four      21,000    14,687       17,139        5 ``fakeram_256x128``
Whole design            99,000    83,510       97,932        28
======================  ========  ===========  ============  ===========================

The tracker depth moves the bank size most. The specification plans 16
entries (``TRACKER_DEPTH``) and accepts 8 to 24 after trial synthesis. The
trial put the bank well below its estimate at every depth
(runs/tracker_depth.rst), so the bank is built with 24 entries, and the
``workload`` run still meets the rate figures at that depth. The top's
synthesis came out 65% above its estimate. Nothing was added to reach an
estimate, and no function was cut to meet one.

Layout adds about 4,600 cells net to the top and 2,450 to each bank. The
floorplan stage removes the synthesis buffers, and the later stages add
cells for slew and timing repair (3,952 at the top and 1,639 in a bank), the
clock tree (985 and 1,045), hold repair (788 and 640) and the port buffers
(285 and 167).

The top's estimate was one figure for the whole level, so the table below
shows where its cells went. The flow synthesizes flat, and the split comes
from the same script run with the hierarchy kept (``read_slang
--keep-hierarchy`` and ``synth`` without ``-flatten``) on the RTL of top run
9. It gives 27,137 cells, 10% more than the flat netlist, because no logic is
shared across module boundaries.

=======================  ======  =====  ============================================================
Unit                     Cells   Flops  Where the cells go
=======================  ======  =====  ============================================================
``result_merge``         6,145   1,414  Four eight-entry result queues, the global ID add for each of
                                        six candidates (four banks, two repeats), the pick of two a
                                        cycle, output slice and status beats
``repeat_queue``         6,142   548    Six leader slots, each matched against the tags of all four
                                        bank results every cycle, four runs of repeats and the
                                        output queue
``scatter``              5,027   920    Three 64-bit repeat compares and eight staging entries (key,
                                        tag and row for each bank and lane)
``id_hash``, two         3,212   482    Twelve-operand constant multiply in two stages
``bank_port``, four      2,180   676    Boundary registers, credit counters and clamps
``offset_sum``           1,566   408    Prefix sums, window base add and the status counts
``stream_in``            1,385   297    Input slice, configuration decode and the tag counter
``bucket_buffer``, four  1,364   80     FIFO pointers and bypass around the register files
``power_seq``, glue      116     19     Power sequence and the top module's own gates
Total                    27,137  4,844
=======================  ======  =====  ============================================================

The first three units hold 64% of the cells. They are the rewrite pass's
repeat handling and the result path, which take up to four bank results and
two repeats a cycle, and the 64-bit compares of the repeat filter.

Data flow
---------

The easiest way in is to follow one ID. Take vertex ID 64'h0000_0000_DEAD_BEEF
in lane 0 of a build beat.

1. ``stream_in`` registers the beat and gives lane 0 its tag.
2. ``id_hash`` folds the ID to 32'hDEADBEEF (upper half XOR lower half) and
   multiplies it by 32'h9E3779B1. The low 32 bits of the product,
   32'h9CB8FA3F, are the hash. Bits 31:30 select bank 2 and bits 29:22 give
   home row 114.
3. ``scatter`` compares the key with the previous key of lane 0 and with the
   key in lane 1. A repeat is dropped in the build pass. Otherwise the key,
   tag, home row and pass flag go into ``bucket_buffer`` 2, or past it when
   it is empty.
4. ``bank_port`` 2 sends the request across the boundary when it holds a
   request credit.
5. In bank 2, ``req_queue`` takes the request and ``probe_issue`` reads row 114
   of all five macros. ``row_compare`` checks the key against the eight slots
   of the row and against the stash in the same cycle.
6. Row 114 has an empty slot and no match, so ``insert_write`` writes the key
   and the bank's next count (say 37) into the lowest empty slot in the next
   cycle. A second probe of row 114 waits in the ``tracker`` until this write
   has landed.

After the build pass, ``offset_sum`` forms the offsets. With a window base of
1,000,000 and bank counts of 1,230, 1,215, 1,250 and 1,220, banks 0 to 3 get
offsets 1,000,000, 1,001,230, 1,002,445 and 1,003,695. In the rewrite pass the
same ID finds local ID 37 in row 114, the bank returns it with the tag, and
``result_merge`` adds the offset of bank 2 and sends global ID 1,002,482.

Top units
~~~~~~~~~

=================  =====  ===================================================================
Unit               Count  Function
=================  =====  ===================================================================
``stream_in``      1      Input register slice, configuration decode, window state, tag
                          counter
``id_hash``        2      Fold and multiply in two pipeline stages, one per lane
``scatter``        1      Repeat filter, up to two keys a cycle into the bank queues, a
                          two-entry staging register per bank for a same-bank pair
``bucket_buffer``  4      64-entry FIFO in two ``regfile_64x64``, bypassed when empty
``bank_port``      4      Credit counters, boundary registers, isolation clamps
``power_seq``      1      Window abort, bank reset, table clear, ``iso_hold``,
                          ``pwr_dict_ready`` and ``pwr_dict_idle``
``offset_sum``     1      Prefix sum of the window base and the four counts
``result_merge``   1      Up to four bank results a cycle, offset add, repeat results,
                          packing two results a beat, output slice and status beats
=================  =====  ===================================================================

In the rewrite pass a repeat is not sent to a bank. Its tag waits in a repeat
queue in the top and leaves with the global ID and miss bit of the first
copy. The repeat
filter is there for source-ordered edge lists, in which one vertex can sit in
lane 0 for hundreds of beats. Without it such a list sends 1.25 IDs a beat to
one bank. Each previous-key register carries a valid bit, which is cleared at
a window start, a pass start, an abort and a reset. The first key of a pass
can then not be taken for a repeat of the last key of an earlier pass.

``offset_sum`` only sums once the last build beat has left the input slice,
the hash pipeline, the staging registers, the bucket buffers and the bank port
registers, and every bank is drained. A bank is drained when all 8 request
credits are back and ``sts_busy`` is low in the same cycle. Summing any
earlier can take a count while the last keys are still in the top, and two
keys then share a global ID. A rewrite pass start that arrives in the
meantime is held with ``s_axis_tready`` low.

A window start waits until the previous window has left the block, then has
``power_seq`` clear the tables, stashes, counts and overflow bits with
``s_axis_tready`` low. In the no-window state, after an abort or a reset,
``stream_in`` accepts data beats and discards them. Beats that a DMA engine
still holds from an aborted window thus insert nothing.

Bank units
~~~~~~~~~~

================  ==================================================================
Unit              Function
================  ==================================================================
``req_queue``     Boundary registers and an 8-entry request queue that returns credits
``probe_issue``   Picks a chain continuation, a tracker retry, a new request or a
                  clear step, in that order, and drives the macro address
``row_compare``   Eight 64-bit compares with the valid bits, first match, first empty
                  slot and the stash compare, all in the read cycle
``insert_write``  Writes the key word and the valid and ID word in the next cycle,
                  and takes the next dense count
``tracker``       ``TRACKER_DEPTH`` entries of probes in flight and parked keys
``stash``         Eight entries (key and local ID) for keys that would lie more than
                  five rows past their home row
``rsp_queue``     Result queue and boundary registers, sends on result credits
``table_clear``   Writes zero to the 256 rows of the valid and ID macro, empties the
                  stash
================  ==================================================================

The single-port macros set the pace of a bank. A row can be read in each
cycle, and an insert found in cycle t writes in cycle t+1, which takes the
port for that cycle. A hit therefore costs one port cycle and an insert two.

The tracker keeps the chains consistent. In the build pass each probe
holds an entry from its issue until its write lands or it resolves as a hit,
and a parked key holds one until it retries. Each issue (new key, retry or
continuation) compares its row with all entries in one cycle. A key whose row
has a probe in flight, or that has a parked key of the same row ahead of it,
parks. Parked keys of a row retry oldest first once the earlier probe
resolves. Two copies of one new key then never both insert, and a chain never
reads a row whose write is still pending. When the tracker is full the bank
stops taking requests, which the top sees as missing credits.

The stash shortens the rewrite latency of keys on long chains. A build probe
that has found rows 0 to 5 of its chain full without the key puts the key in
the stash instead of reading row 6. With the stash full the probe goes on
along the chain, which is still correct but slower to look up, and the key is
counted in ``sts_late``. A chain that has read all 256 rows ends. The key is
dropped and the overflow bit is set, and in the rewrite pass that key is a
miss.

In the rewrite pass nothing is written, so ``probe_issue`` reads the next row
in the cycle after a row whose eight valid bits are all set, without waiting
for the compare. That read is dropped when the compare finds the key.

Memories
--------

Every macro sits behind a wrapper: ``sram_256x128`` around
``fakeram_256x128`` and ``regfile_64x64`` around ``fakeregfile_64x64``. The
clock gates use ``clock_gate``, which wraps ``ICGx1_ASAP7_75t_R`` with its test
enable on ``scan_en``.

===========================  ========  ======================  ==========================================
Memory                       Per bank  Macro (size in um)      Word
===========================  ========  ======================  ==========================================
Key macros K0 to K3          4         ``fakeram_256x128``     One row. Macro k holds slot 2k in bits 63:0
                                       (16.72 x 84)            and slot 2k+1 in bits 127:64.
Valid and ID macro           1         ``fakeram_256x128``     One row, 16 bits a slot (valid and 12-bit
                                       (16.72 x 84)            local ID), as in the Interface
                                                               specification, Hashing and placement
Bucket buffer, key           1         ``fakeregfile_64x64``   The 64-bit key
                                       (8.36 x 28)
Bucket buffer, request data  1         ``fakeregfile_64x64``   Tag (24 bits), home row (8 bits) and the
                                       (8.36 x 28)             rewrite flag
===========================  ========  ======================  ==========================================

A table of 256 rows of eight slots holds 2,048 keys and the stash holds 8
more. A bank can therefore hand out local IDs 0 to 2,055. Local IDs are 12
bits wide in the slot field, the stash, ``rsp_local_id`` and the offset adder.

The 256x128 macro has no write mask. An insert therefore writes back whole
words, built from the row that was read: the other slot's key with the new
key, and the row's valid and ID word with the new slot set. The clear writes
only the valid and ID macro. Stale keys stay in the key macros and are ignored
because their valid bits are zero.

The project's own models of both macros are used in all simulations. A write
replaces the word, and read data is valid only in the cycle after the read
and unknown after that. Two hazards follow:

- The read words are registered in the compare cycle, because the write-back
  of the next cycle needs them and the macro output is not held.
- Result registers load only on a valid result. The unknown output of an
  idle macro thus stays inside the bank.

The register file reads and writes on one clock, and a read of the address
being written returns the old word. ``bucket_buffer`` must not read an entry
in the cycle in which it is written. An empty buffer is bypassed, which covers
that case and saves two cycles of rewrite latency.

Rate and latency
----------------

The target is 1.6 IDs a cycle sustained at 60% table load, in both passes.
This is 80% of what the input can offer (two IDs a beat, one beat a cycle).
The hash spreads IDs evenly over the banks, and each bank sees 0.4 IDs a cycle
on average. Hits take one port cycle and inserts two, which means that even a
stretch of new keys needs only 0.8 of a bank's port. The 64-entry bucket
buffers absorb the short bursts in which the hash sends more than that to one
bank.

For example, the ``workload`` run sends 12,288 IDs in each pass, of which 4,915
are distinct (60% of 8,192 slots). Its build pass needs at most
2 x 4,915 + 7,373 = 17,203 port cycles (fewer after the repeat filter), or
about 4,300 a bank, before chain continuations and retries. At 1.6 IDs a cycle
the pass lasts 7,680 cycles, and the ports are about 56% busy on average.

The rewrite latency runs from the input handshake to the output handshake.
With no other traffic and the key in its home row it is 10 cycles:

==========================================  ======
Stage                                       Cycles
==========================================  ======
Input slice                                 1
Fold and multiply                           2
Staging (empty bucket buffer bypassed)      1
Top boundary register                       1
Bank request register and macro address     1
Macro read and compare                      1
Bank result register                        1
Clamp and top boundary register             1
Offset add and output slice                 1
Total, key in its home row or in the stash  10
==========================================  ======

Each row further along the chain adds one cycle, for hits and misses alike
(Interface specification, Rewrite latency). The stash keeps keys within rows
0 to 5 of their chain unless it is full, which gives 10 + 5 = 15 cycles, the
specification's limit, for every key that is not late and every miss whose
chain has an empty slot by row 5.

A repeat is not looked up. It waits in the repeat queue for its first copy's
result and leaves 3 cycles after it at the earliest (one cycle each to mark
the leader slot done, to register the run as ready and to move it into the
output queue). The repeats in one lane of successive beats form a run, which
moves one repeat a cycle. A repeat that starts a run leaves 7 cycles after its
own input handshake at the earliest, and one that joins a run still waiting 6.
A twin (a lane 1 repeat of lane 0 in the same beat) leaves beside its first
copy when that result is alone at the output. So each repeat of a run in
consecutive beats takes 2 cycles more than its first copy, and a twin whose
first copy meets another result 3 more.

Where repeats stand in both lanes, the output has no spare room. It takes two
results a cycle, and a second repeat only when no bank result is ready, and
the repeat queue refills its four-entry output queue only while that queue
holds two or fewer. A cycle in which a single result leaves then delays every
later repeat of the run, and where such beats alternate with beats of a
repeat and a lookup at one beat a cycle, these delays add up over the pass
(94 cycles in the latency survey for a key in row 5). The repeat queue also
holds only six leader slots and four runs, and takes a beat only while two of
each stay free, so a beat can wait in the hash pipeline, lookups and all (22
cycles seen for a key in its home row).

Late keys, misses along six or more full rows and their repeats take longer
than 15 cycles, and so do the repeats and lookups that the Interface
specification lists under Rewrite latency. The architecture bounds none of
these: a lookup reads one row a cycle, at high load the chains run past the
stash, and repeats in both lanes can fill the output. The requirement of at
most 15 cycles for every ID is therefore missed. The ``latency`` run of the bench measures isolated
lookups over crafted chains and tables at 60%, 75% and 90% load, and the
README gives its figures, with those of the latency survey
(runs/latency_survey.rst), which times repeats and the same tables with other
seeds.

Floorplan
---------

All sizes in this section are estimates, derived from the estimated cell
counts above, and are revised with the cell area of the first synthesis.

Bank
~~~~

The north half of the bank holds the four key macros in two mirrored pairs,
with a channel between the macros of each pair:

    K0 (MY) | channel A | K1 (R0) | K2 (MY) | channel B | K3 (R0)

The pin edges of each pair face their channel, which holds the compare slice
and the read-word registers of its two macros. Macros are never rotated,
because their pins are on M4 and must keep their direction. The south half
holds the valid and ID macro on the east edge with its pins facing west, then
the first-match merge, ``insert_write``, the tracker, the dense counter and the
queues. All ports are on the south edge on M5.

The outline is sized from the area at the specification's 53% utilization,
counted as cells and macros over the core area:

==============================  ===============================================  ===============
Item                            Arithmetic                                       Result
==============================  ===============================================  ===============
Average cell                    0.2 x 0.365 (SDFHx1) + 0.8 x 0.10 (gates)        0.153 um2
Cell area                       21,000 x 0.153                                   3,213 um2
Macro area                      5 x 16.72 x 84                                   7,022 um2
Core area at 53%                (3,213 + 7,022) / 0.53                           19,312 um2
Core width                      4 x 16.72 + 2 x 20.9                             108.68 um
Core height                     19,312 / 108.68 = 177.7, rounded to 658 rows     177.66 um
Outline                         core plus a 1.08 um inset on each side           110.84 x 179.82 um
==============================  ===============================================  ===============

The average cell assumes that about a fifth of the cells are scan flops and
that the rest average about 0.10 um2 (NAND2xp5 is 0.058 um2, XNOR2xp5 and
AO22x1 0.131 um2). The tap cells (about 3,500 of 0.029 um2) add about half a
point of utilization, which is within the accuracy of the cell estimate.

The width is set by the row of key macros. The 1.08 um inset is 4 rows of
0.27 um and 20 sites of 0.054 um, which keeps the core origin on the row and
site grid. There is no macro halo. The channels take the 41.8 um that the
macros leave, 20.9 um each. A channel holds about 200 um2 of cells (256
read-word flops, 256 XNORs and the write-data select) in 1,756 um2. Its limit
is wiring, not cell area. Each macro brings 267 signal pins to its channel,
0.288 um apart on M4. Over the whole bank the cells fill only about a quarter
of the space that the macros leave, and that room is what the 512-bit compare
buses need.

The south half is 177.66 - 84 = 93.66 um tall inside the core. The 84 um
valid and ID macro fits below K3 with 9.7 um to spare. The bank has 172
signal pins (105 inputs with ``clk``, 67 outputs), which take 0.64 um each on
average along the 110.84 um south edge.

The ID macro stands 2.16 um (8 rows) below K3. Abutted, K3's lowest pin lay
within the M4 spacing of the ID macro's obstruction, and no route to it was
clean.

Top
~~~

The four banks stand in one row along the north edge of the top, ports facing
south, with 10 um channels between them (the specification's maximum). A
strip about 50 um tall along the south edge holds the top logic. Each bank's
``bank_port`` lies along the north side of the strip, under the bank's pins,
with its ``bucket_buffer`` macros south of it. The hash and ``scatter`` sit in
the middle next to the input pins, and ``result_merge`` beside the output
pins.

===================  ===========================================  ============
Item                 Arithmetic                                   Result
===================  ===========================================  ============
Row of banks         4 x 110.84 + 3 x 10                          473.4 um
Width                row plus about 5 um at each end              484 um
Height               179.82 (bank) + 10 (gap to strip) + 50       240 um
Aspect ratio         484 / 240                                    2.02
===================  ===========================================  ============

The strip's height comes from the bucket buffer macros and the horizontal
wiring. The macros are 28 um tall. The busiest cut of the strip, beside the
middle, carries the request, result and status buses of two banks, about 165
wires each or 330 in all. The 20 um of free rows beside the macros give about
420 M4 tracks, and M6 adds about 780 tracks over the full 50 um before the
straps. The buses therefore take well under half of the horizontal tracks,
and the rest is left for the multipliers and the merge. The cells of the top
(15,000 x 0.153 = 2,295 um2) and its macros (8 x 8.36 x 28 = 1,873 um2) fill
only a sixth of the strip.

Both stream ports are on the south edge in the DMA neighbour's pin order,
west to east:

1. Lane 0, bits 0 to 63, as pairs (``s_axis_tdata[i]``, ``m_axis_tdata[i]``).
2. ``clk``, between the lanes in the middle of the edge, which keeps the
   clock tree short to both ends of the strip and to the bank clock pins.
3. Lane 1, bits 64 to 127, as pairs in the same way.
4. The stream control pins.

That is 281 pins in 484 um. ``rst_n``, ``pwr_*`` and ``scan_*`` (25 pins) are
on the west edge beside the strip.

Each bank's two bucket buffer macros stand one bump pitch apart (a
31.64 um channel) near the bank's request pins, with their pin edges (210
pins on one 28 um edge, on M4) facing away from each other. Facing each
other, with the bank's request pins above, they made one crossing that global
routing served only with detours of hundreds of um (the top route record in
runs/). Each register file draws about 10 mA, so the pair is centred on the
strip bump column nearest the request pins that keeps it in the core, which
puts each register file midway between a VDD and a VSS bump. For bank 0 that
is 24 um east of its request pins, since the column west of them would push
the pair out of the core.

The banks are stepped by 120.816 um (2,517 M5 pitches), which leaves 9.954 um
channels, and the register files stand on whole 0.048 um steps, so that the
pins of both lie on the top's tracks. A BUFx4 stands beside each bank's
``rst_n`` pin, so that the bank's view, which assumes a sharp edge at the pin,
holds for the reset too.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each bank has its own grid: M1 and M2 rails, M5 and M6 straps, and power pins
on M6. The macros' supply pins are M4 stripes, which the M5 straps cross. Bank
signals stay on M1 to M5.

The top has rails and M5 and M6 straps in the strip, M7 straps over the whole
block that land on the banks' M6 pins, and M8 and M9 from the bumps, on a
40 um pitch. Bumps over the banks feed VDD_DICT and VSS, and bumps over the
strip feed VDD and VSS. Top signals use M1 to M7.

The specification allows 3% of static drop at 1.25 times peak power. Static
drop scales with current, and at the peak workload (the build pass at full
rate) the drop may therefore be 3% / 1.25 = 2.4%. The drops of the two levels
add along the path from a bump to a cell, and the 2.4% is shared out so:

==================================  ==========  ===========================
Level                               Drop limit  At 0.7 V (typical corner)
==================================  ==========  ===========================
Top, bumps to the banks' M6 pins    1.8%        12.6 mV
Bank, M6 pins to cells and macros   0.6%        4.2 mV
Total at peak                       2.4%        16.8 mV
==================================  ==========  ===========================

For IR analysis each 256x128 macro counts 4 mW and each 64x64 macro 1.5 mW,
as the specification gives. That is 20 mW of macros in each bank and 12 mW of
bucket buffers in the top. A bank draws about 28 mW at peak (estimate), or
about 1.4 W/mm2 over its outline. At that density the top's 1.8% holds only if
each bump feeds its straps at several points under its pad (about 1.5%,
estimated), not at a single point (about 3.1%). Sign-off is therefore given
the feed points under the bump pads as sources.

The bank's M5 straps are 2.7 um apart. In the top's strip, each M5 strap lies
under the M7 strap of its own net, so that current climbs to M7 without
running along M6, and M7 gives each net a strap every 5.4 um. The strip has
one row of bumps, so its M8 straps are the widest that the layer takes
(2 um), on a 6 um pitch, and three VSS straps on M9 between the bump columns
join them to the VSS bumps over the banks. A register file draws about
10 mA, more than the one or two strip straps of each net that cross it can
carry, so each one has seven M5 straps of its own per net. Sign-off takes
power and IR drop over the bench's build pass, the peak workload.

Clocking and timing
-------------------

There is one clock, ``clk``, in two modes. In ``func`` it runs at 909 ps
(1.1 GHz) and in ``scan_shift`` at 10 ns, from the same port. The slow corner
is SS, 0.63 V and 100 C. Uncertainty is 27 ps for setup and 8 ps for hold,
with 5% OCV. The macros have only a typical view and get a 10% derate. All
registers are in this one domain, and the design has no clock crossings.

The macros are clocked about 80 ps ahead of the bank registers, from their own
branch of the tree. This helps the worst path by design, the macro read into
the compare, and gives the data at the macro inputs the 50 ps of hold that the
macros need. It costs the paths into the macros the same 80 ps.

The three longest paths of the bank are set by the macros. The time left for
logic and wire is given before OCV:

=================================  ==============================================  =============
Path                               Arithmetic (ps)                                 Left
=================================  ==============================================  =============
Macro read into compare and        909 - 27 + 80 (early macro) - 240 (218 access   about 680 ps
select                             with 10% derate) - 40 (flop setup)
Insert write, registered words     909 - 27 - 80 (early macro) - 50 (macro         about 640 ps
to macro pins                      setup) - 110 (flop clock to output)
Rewrite continuation, valid bits   909 - 27 - 240 - 50 (macro setup), with no      about 590 ps
to next macro address              gain from the early clock
=================================  ==============================================  =============

The read path needs about 410 ps (estimate) for the XNOR and AND tree in the
channel, up to 180 um of wire to the merge beside the valid and ID macro, the
first match and the ID select. The insert write is the tightest by estimate,
at about 570 ps, because the slot select fans out to 512 write-data bits and
the macro inputs need hold buffers.

Neither tree has a non-default rule, and the tree builder puts at most four
clock gates within 20 um on one buffer. The bank's macro leaves are BUFx12f,
on a trunk with a feed buffer of its own. At the top, the banks' clock pins
hang on a trunk of their own. Each bank's view stage writes its register
clock latency beside the view, measured with ``clk`` driven by the top's
BUFx12, and delay buffers at the root of the early side aim the banks'
registers 13.6 ps after the top's at SS, which is how far the top's registers
drift later through routing. Top leaves whose registers form two groups more
than 20 um apart are split, early gated branches get delay buffers while they
are more than 13 ps early, the bucket buffers are clocked 80 ps ahead of the
registers, and each register file's clock driver stands on the nearest VDD
strap column.

The top's SDCs derate the bank views' arcs 0.88 early, since each view gives
one clock-to-output arc, the bank's latest path (Design review, F39). The
flow's hold repair reads 0.85 in their place, which leaves about 6 ps at FF
above sign-off on the paths that leave a bank.

Port budgets
~~~~~~~~~~~~

The specification's port budgets of the top, counted from the mean clock
arrival at the registers, are 410 ps on inputs, 450 ps on outputs and 500 ps on
``pwr_*``, with minimum delays of 0. In ``scan_shift`` the budgets keep the
same share of the 10 ns period (45.1%, 49.5% and 55%).

Every bank port is registered on both sides. A bank port path thus holds one
register at each end, the wire between the bank's south edge and the strip,
and on outputs the clamp. The bank gets 450 ps of input delay and 450 ps of
output delay against the mean clock arrival, minimum 0. The parts outside the
bank add up to about half that:

=================================================  ==============  ==============
Part (estimates at SS)                             Into the bank   Out of the bank
=================================================  ==============  ==============
Clock of the top register away from the mean       30              30
Clock to output of the top register (SDFHx1)       110
Buffer and up to 100 um of wire, strip to pin      80              80
Clamp AND (``iso_hold``)                                           45
Setup of the top register                                          40
OCV                                                10              10
Total                                              230             205
Budget                                             450             450
=================================================  ==============  ==============

Inside the bank, 909 - 27 - 450 = 432 ps is left for the other end of each
path, a pin-to-register or register-to-pin path of about 230 ps at most. The
split thus leaves about 200 ps on each side, and the bank's output budget is
the same 450 ps that the specification gives the top's outputs. The minimum
of 0 lies below the real minimum (a clock to output of about 45 ps at FF
against up to 30 ps of skew). Each level repairs its own hold, and flat timing
across the hierarchy checks the joined paths.

Power domains
-------------

=============  ===============================================  ====================
Supply         Contents                                         Switched
=============  ===============================================  ====================
VDD            ``id_dict`` logic, bucket buffers, clamps        No
VDD_DICT       ``u_bank0`` to ``u_bank3`` with their macros     By the board
VSS            Both domains                                     No
=============  ===============================================  ====================

The UPF has two domains. Both supplies have the same voltage and VDD_DICT is
switched off the chip. There is no switch cell and no level shifter.
Isolation is done by AND gates of the top on VDD, one on each bank output,
closed (output low) by the top's ``iso_hold`` register. For this reason all
bank outputs are active high and low after reset. A clamped bank reads as not
busy, with no results and no credits.

``iso_hold`` is set at the first edge at which ``pwr_iso_en`` is high, so the
clamps close one cycle after the port rises. The first floorplan drove the clamps from
the port itself, but ``pwr_iso_en`` arrives 500 ps into the cycle on the west
edge and fans out to about 300 clamps under four banks up to 470 um away. The
trial placement missed setup on those paths by 12 ps (the top placement trial
in runs/), and no buffering recovers that distance. VDD_DICT may therefore be
cut only after the first rising edge at which ``pwr_iso_en`` is high, and the
power controller must keep ``pwr_iso_en`` high until VDD_DICT is back, because
the block cannot see the supply.

Resets
------

All resets are synchronous and active low. The ASAP7 scan flop has no
asynchronous reset, and each register has a synchronous reset or none.

=====================  ===========================  =======  ===================================================
Reset                  Source                       Minimum  Effect
=====================  ===========================  =======  ===================================================
``rst_n``              Port                         2        Whole top reset, then the bank sequence below
Bank reset             ``power_seq``                16       Bank queues, tracker, pipeline, counts and overflow
                                                             cleared, tables left as they are
Isolation              ``pwr_iso_en`` rising        1        Window aborted, then the bank sequence below
=====================  ===========================  =======  ===================================================

``rst_n`` resets all registers of the top, empties the buffers, drops the
results in flight and starts the power sequence. A rise of ``pwr_iso_en``
starts the same sequence but leaves the top's window registers alone. It aborts the window,
sends the abort status beat after the results that were already on their way,
and empties the bucket buffers and the repeat queue.

The sequence sets ``iso_hold``, which closes the clamps, and holds the bank
reset together with each ``bank_port``'s credit counters and boundary
registers. These stay in reset while ``pwr_iso_en`` or ``rst_n`` is active and
for 16 cycles after both are released. The sequence then releases the bank
reset, waits 4 cycles for the boundary registers to settle, opens the clamps
and clears the tables. ``s_axis_tready`` and ``pwr_dict_ready`` stay low from
the start of the sequence until the clear has finished, 16 + 4 + 256 cycles
plus a few register stages after the release. The Interface specification
(Reset and power sequence) gives the rise of ``pwr_dict_ready``.

A bank reset alone leaves the table macros as they are, since macros have no
reset. The top therefore always follows a bank reset with a clear, and a top
reset always resets and clears the banks, also at power-on. The 16 cycles are
long enough for all queues and pipeline stages of the bank, and the boundary
registers on both sides, to be reset before the clamps open.

Scan
----

There are ten scan chains, two in the top and two in each bank, and no chain
leaves its domain. The top's chains therefore still shift with VDD_DICT off.
Chains are stitched by placement. Scan bits 1:0 belong to the top and bits
2b+3:2b+2 to bank b. The ASAP7 scan flop (SDFHx1) has only an inverted output,
so the data inverts along a chain. Shift runs at 100 MHz in ``scan_shift``
with ``scan_en`` held at 1. ``scan_en`` also drives the test enable of the
clock gates.

The bank scan outputs are ANDed with ``scan_en`` in place of a clamp.
``iso_hold`` is itself a scan flop in a top chain, and during shift it would
close the clamps at random. With ``scan_en`` low in function, these ports read
low whether the banks are on or off, and the func mode has no timing path to
them. Scan therefore runs with VDD_DICT on. The bank scan inputs are ANDed
with ``scan_en`` too. A bank's view has a setup arc on its scan inputs in
every mode, and without the gate the func mode would time the 420 um from the
west edge to bank 3 at the core clock.

Layout flow
-----------

Both levels run the same stages: synthesis, floorplan, placement, clock tree,
global route, detailed route, ECO, closing ECO and a final stage that writes
the GDS and the views. Each stage saves a database and reruns only when the
content of its inputs changes. Every stage session and every bank view
session runs in a fixed environment (``STAGE_ENV`` in flow/common/rules.mk),
PATH included, because the tools' results followed the size of the process
environment (Design review, F36 and F40).
The placement and clock tree stages save their database unmirrored and run
``optimize_mirroring`` in a session of its own (F33), and the GDS is written
without time stamps (F34), so two runs of a stage from one database give
equal files byte for byte.

==================  ===========================================================================
Stage               What it does
==================  ===========================================================================
Placement           Routability-driven, at a target density of 0.45 in the bank and 0.50 at the
                    top
Global route        The top holds back 10% of each layer, and routes again every clock net that
                    runs more than 40 um beyond the box of its pins. The bank repairs setup
                    with a 25 ps margin for what detailed routing takes.
Detailed route      Up to sixteen router passes, stopping early when no marker is left, then
                    the fill
ECO                 One round: a clock buffer halfway along each leaf wire whose pin has over
                    60 ps of slew, a buffer on each net within 10% of the 320 ps slew limit,
                    past a macro row or midway to its slow loads, port buffers (midway where
                    a port is over 50 um from its driver), then slew, setup and hold repair,
                    with the changed nets routed again. The top also delays the clock leaves
                    of input-slice registers that miss setup, within 30 ps of the registers'
                    mean at SS.
Closing ECO         Times the ECO's database as sign-off does, one session a corner and mode,
                    and mends only what that finds: a BUFx2 ahead of each endpoint under 4 ps
                    of hold (at most three, keeping 10 ps of setup), and where setup is under
                    6 ps, faster cell flavors on the path or a BUFx4 ahead of the capture
                    register's clock pin
Final               Routes again the nets of every router marker that the closing ECO left,
                    with the signal nets on a macro's pins within 2 um of it, at most twice,
                    and then puts the fill back after a locked detailed placement
                    (flow/common/markers.tcl, F37 and F40)
==================  ===========================================================================

Where the ECO's router stops on a pin without an access point (DRT-1231),
that pin's net loses its wires and the router runs again, at most three more
times. Nets whose route ends in an M2 piece under 10 DEF units are routed
again in the ECO. The final stage lists any that are left, and the GDS keeps
them for sign-off's LVS to judge. Markers that the top's ECO router leaves
are listed in its report and not routed again, because a reroute there moved
no marker and cost the repaired setup.

Test plan
---------

The self-checking testbench of ``id_dict`` contains a reference model and runs
the whole design, banks included, from the Interface specification. Each run
checks all results against the model: each distinct key of bank b gets
exactly one local ID in bank b's range, equal keys get equal IDs in both
passes, and every tag comes back once.

===================  ==========================================================================
Run                  Covers
===================  ==========================================================================
``workload``         Both passes at 60% load (4,915 distinct IDs in 12,288 IDs a pass), random
                     edges mixed with source-ordered stretches of several hundred edges, a beat
                     every cycle and the output always ready. Its build pass gives the activity
                     for power.
``latency``          One ID at a time, with idle cycles between: crafted chains through five
                     rows, the stash and late keys, then random tables at 60%, 75% and 90%
                     load, with hits, late keys and misses drawn at random; each key is sent in
                     both lanes of its beat, so the only repeats timed are lane 1 repeats alone
                     at the output (the latency survey times the others)
``resets``           ``rst_n`` at its 2-cycle minimum, alone and together with isolation, from a
                     random state, in mid-traffic in both passes, and an access in the first
                     cycle after each sequence ends
``isolation``        ``pwr_iso_en`` for one cycle and for long, in mid-window in both passes,
                     abort status beat, ``pwr_dict_idle`` and ``pwr_dict_ready``, a new window
                     afterwards
``overflow``         2,049 to 2,057 distinct keys in one bank, stash use, local IDs up to 2,055,
                     the dropped key, its rewrite miss and the overflow bit
``duplicates``       The same new key back to back in one bank, in both lanes and in
                     consecutive beats, chains run into rows with inserts in flight, a full
                     tracker
``two_windows``      Two windows of one job, the second window start arriving during the
                     first window, tables and counts cleared in between
``misses``           Rewrite keys that were never inserted, a rewrite pass in the ready state,
                     miss bit, zero global ID and the miss count
``sequence``         Sequence errors, aborts and replays, the first rewrite key equal to the
                     last build key, a rewrite start during the build drain, data beats
                     discarded after an abort in both passes, repeated rewrite passes
``backpressure``     Random and long stalls of ``m_axis_tready``, gaps in ``s_axis_tvalid``,
                     credits at both ends of the bank ports
``tracker``          Every bank's tracker filled to all entries by piles of build copies of
                     one row, a full stash, keys exactly five rows out and chains that park
                     further along
===================  ==========================================================================

The ``workload`` and ``latency`` runs print these figures as ``FIGURE``
lines:

==============================  ==========================================================  ============
Figure                          Counted over                                                Target
==============================  ==========================================================  ============
``build_ids_per_cycle``         IDs of the build pass over the cycles from its first        At least 1.6
                                accepted beat until all banks are drained
``build_tail_ids_per_cycle``    The same for the last third of the build pass (load 40%     At least 1.6
                                to 60%), from the first accepted beat of that third
``rewrite_ids_per_cycle``       IDs of the rewrite pass over the cycles from its first      At least 1.6
                                accepted beat to its last output beat
``rewrite_latency_cycles``      Worst input-to-output latency over every ID of the          At most 15
                                ``latency`` run, misses included
==============================  ==========================================================  ============

The bank reset cannot be driven directly by the bench. It is exercised
through ``rst_n`` and ``pwr_iso_en``, which both hold it for 16 cycles after
their release. With a single clock there is no transfer between clocks to
reset in.

Beyond the testbench, a gate-level simulation of the final netlists cuts
VDD_DICT in mid-window, with all bank outputs forced unknown, and checks that
no top register or output goes unknown. After power-up, reset and clear, the
same simulation runs a sustained workload of under 40,000 cycles and matches
the reference model. The project's own scripts also cover a scan shift simulation
through all ten chains and a short four-state simulation in Icarus, in which
no control output is unknown after reset. They run in ``make signoff``
(runs/own_checks.rst).

RTL freeze
----------

The RTL was frozen at commit 4f83c8d, in which the clamps close on
``iso_hold`` and the bank scan outputs are gated by ``scan_en``. Coverage
runs in CI from then on. A later RTL change needs a reason from a report, a
review or a failing test. These are the changes since the freeze:

==========================  =============================================================
Module                      Change
==========================  =============================================================
Bank modules                The simulation assertions check only after the first reset,
                            since the bank's ``rst_n`` comes from a top register (Design
                            review, F1)
``id_dict``                 The bank scan inputs are ANDed with ``scan_en``, as the bank
                            scan outputs are (Design review, F7)
``result_merge``,           Every abort request owes a beat of its own, and
``power_seq``               ``power_seq`` samples ``pwr_iso_en`` during reset (Interface
                            specification, Window and pass sequence, and Reset and power
                            sequence)
==========================  =============================================================

Release 1.3
-----------

Release 1.3 is commit b7b5d62: bank route run 16 and top run 20
(runs/runs.rst), built by one ``make -j3 signoff`` from an empty build
folder. It is not signed off. The bank gives SIGNOFF PASS, also with
``--release``, and its databases are byte for byte those of releases 1.1
and 1.2. The top gives SIGNOFF OPEN: every check passes but ``goals``, which
is open on the rewrite latency, 32 cycles against the specification's 15
(Rate and latency). Every own check passes. Figures of the build:

* Bank: setup +17.8 ps at SS, hold +4.7 ps at FF, register clock insertion
  257.0 ps at SS and 150.4 ps at FF (mean), spread 45.1 ps at SS, port skew
  29.0 ps, IR drop 0.41% on VDD_DICT.
* Top: setup +5.8 ps at SS, hold +4.0 ps at FF, register clock insertion
  433.6 ps at SS and 254.7 ps at FF (mean), port skew 24.7 ps, IR drop 1.42%
  on VDD, 1.32% on VSS and 1.22% on VDD_DICT, 29,677 cells.
* Across levels: the banks' registers 7.8 to 19.5 ps after the top's at SS
  and 16.8 to 25.6 ps after them at FF (targets check, at most 30 ps); flat
  timing setup +1.7 ps and hold +4.6 ps, +79.0 and +9.2 ps across a bank
  boundary.
