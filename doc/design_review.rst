Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. The plan was then fixed, and the Interface specification
carries the fixes at the ports. Each finding is covered by a run of the
testbench or of the flow, named as in the Design plan, Test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One new key sent twice to a bank a cycle apart. The second probe reads
       the row before the first insert has written it, so both insert, the
       count ends one high and all later bank offsets are off by one. A chain
       that runs into a row with an insert in flight writes the row back from
       a stale read and loses the other key.
     - serious
     - The tracker holds each build probe from issue until its write lands or
       it hits. Each issue (new key, retry or continuation) compares its row
       with all entries in one cycle and parks on a match.
     - ``duplicates``, ``tracker``
   * - R2
     - The platform's SRAM models OR a write into the old word and give
       unknown data after a cycle without chip enable. After a clear the old
       valid bits stay set, a key written over a stale slot misses, and the
       write-back takes unknown data.
     - serious
     - The project writes its own models of both macros. The read words are
       registered in the compare cycle, and result registers load only on a
       valid result.
     - ``two_windows``, ``workload``
   * - R3
     - Isolation or ``rst_n`` is released while the clamps open onto bank
       registers that are not yet reset. Unknown values reach the credit
       counters and the result path, and the top later holds twice its
       credits. A top reset alone left the banks running with old tables.
     - serious
     - One ``power_seq`` sequence serves ``pwr_iso_en`` and ``rst_n``.
       ``iso_hold`` keeps the clamps closed, and the banks, the credit
       counters and the boundary registers are held in reset during isolation
       and for 16 cycles after it. The tables are then cleared, with
       ``s_axis_tready`` and ``pwr_dict_ready`` low until the clear ends.
     - ``resets``, ``isolation``, gate-level power-cut simulation
   * - R4
     - A rewrite key stored four or more rows past its home row leaves 16 or
       more cycles after it arrives. A placement model of 4,915 random keys
       puts such a key in 37% of tables at 60% load.
     - serious
     - Empty bucket buffers are bypassed (10 cycles in the home row), rewrite
       continuations are read back to back, and an eight-entry stash per bank
       takes keys that would lie more than five rows out. Keys past a full
       stash are counted as late.
     - ``latency``
   * - R5
     - A bank receives 2,049 distinct keys. The chain of the last key wraps
       forever, the bank stops taking requests, the input stalls until a power
       cycle, and overflow is never set.
     - serious
     - A chain ends after 256 rows. The key is dropped and a sticky overflow
       bit is set until the next clear and reported. In the rewrite pass the
       key returns a miss.
     - ``overflow``
   * - R6
     - The clamp forced an active-low idle bit to mean busy, and idle read one
       cycle early let the prefix sum take a count that was one short.
     - moderate
     - Bank outputs are active high (``sts_busy``). A bank is drained when its
       credits are back and busy is low. Offsets are summed only with all
       bucket buffers empty and all banks drained.
     - ``workload``, ``isolation``
   * - R7
     - A rewrite miss left the block with what looked like a valid global ID
       (the first ID of the bank).
     - moderate
     - Miss bit 56 in the result lane, and a miss count in the status beat.
     - ``misses``
   * - R8
     - The row of bank macros was 110.88 um wide in a 111 um outline, with no
       room left for the core inset.
     - moderate
     - Channels of 20.9 um, a 1.08 um core inset and no macro halo, with the
       outline sized again from the first synthesis.
     - Floorplan check script in CI, placement
   * - R9
     - Counting the rate to the last accepted input beat included 278 IDs
       still in buffers (2.3% high), and the build rate was averaged over
       loads from 0 to 60%.
     - moderate
     - The build rate counts until all banks are drained, the rewrite rate
       until the last output beat, and a build-tail figure covers the last
       third of the build pass (40% to 60% load).
     - ``workload``
   * - R10
     - A source-ordered edge list, with one vertex in lane 0 for hundreds of
       beats, sends 1.25 IDs a beat to one bank, which is 1.48 IDs a cycle in
       the build pass.
     - moderate
     - ``scatter`` compares each key with the previous key of its lane and
       with the key in the other lane. Build repeats are dropped, and rewrite
       repeats wait in the top and leave with the first copy's ID.
     - ``workload``, ``duplicates``

Second review
-------------

A second review of the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The offsets are summed while the last build keys are still in the
       pipeline of the top. The banks look drained, a later key raises a
       count after the sum, and two keys get the same global ID.
     - serious
     - Offsets are summed only after the last build beat has left the input
       slice, the hash, the staging registers, the bucket buffers and the bank
       port registers, and all banks are drained. Rewrite data is held until
       then.
     - ``sequence``
   * - S2
     - The repeat filter matches across pass and abort boundaries. If the
       first rewrite key equals the last build key, it waits for a first copy
       that never comes and the block hangs. After an abort and a replay, the
       first replayed key is taken for a repeat and lost.
     - serious
     - Each previous-key register has a valid bit, cleared at a window start,
       a pass start, an abort and a reset.
     - ``sequence``
   * - S3
     - Nothing cleared the tables between two windows of one job, so the
       second window found the keys and counts of the first.
     - serious
     - A window start waits for the previous window to finish, then clears the
       tables, stashes, counts and overflow bits with ``s_axis_tready`` low.
     - ``two_windows``
   * - S4
     - With the stash a bank can hold 2,056 keys, but local IDs had 11 bits.
       The 2,049th key of a bank got the ID of the first.
     - serious
     - Local IDs are 12 bits in the slot field, the stash, ``rsp_local_id`` and
       the offset adder.
     - ``overflow`` (2,049 to 2,057 keys in one bank)
   * - S5
     - The fate of input beats left over from an aborted window was not
       defined.
     - moderate
     - Data beats are accepted and discarded until the next window start, in
       both passes.
     - ``sequence``

Changes after the trial placement
---------------------------------

The top's trial placement showed two faults of the plan in its timing report.
They are fixed in the plan and the Interface specification. These changes
have not yet had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The clamps were closed by the ``pwr_iso_en`` port directly. It arrives
       500 ps into the cycle on the west edge and reaches about 300 clamps
       under banks up to 470 um away, so the placed top missed setup by 12 ps
       on the bank count registers, and no buffering recovers that distance.
     - moderate
     - The clamps close on the registered ``iso_hold``, one edge after
       ``pwr_iso_en`` is first sampled high, and the Interface specification
       allows ``VDD_DICT`` to be cut only after that edge.
     - ``isolation``, and the gate-level power-cut simulation
   * - T2
     - The bank scan outputs were clamped by ``pwr_iso_en`` alone, a path from
       that input port through the clamp to ``scan_out[9:2]`` that could not
       meet 500 + 450 ps and needed false paths in both modes.
     - minor
     - The bank scan outputs are ANDed with ``scan_en``, so in function they
       read low and carry no timing path, and in shift they pass. Scan runs
       with ``VDD_DICT`` on.
     - Scan shift simulation through every chain

Findings of the first full pass
-------------------------------

These come from the whole sign-off runs of both routed levels
(runs/id_dict_signoff.rst, runs/own_checks.rst) and from the rebuild of the
top that followed (runs/id_dict_route.rst, runs 5 to 8, and
runs/dict_bank_route.rst, run 5, and runs/id_dict_route.rst, run 9). F1 to
F13 are made at the top, and F11 in the bank from its run 6. The review of the
closure plan below also worked cases through F1 to F13.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bank's simulation assertions checked whenever ``rst_n`` was high.
       At the top the bank's ``rst_n`` comes from a top register, which
       starts at a random value in the gate-level runs, so every top
       gate-level run stopped at time 0 on ``a_store_behind_head`` before any
       reset had acted. The logic was not at fault: the bank's own gate-level
       runs passed.
     - minor
     - Each bank module's checks are armed by the first cycle with ``rst_n``
       low (a register with an initial value that only the assertions read,
       which synthesis removes). ``row_compare`` gets ``rst_n`` for this.
       Only simulation code changes.
     - ``gatesim`` at the top: 22 of 22 runs on the run-4 netlists
   * - F2
     - The top's tree gave the bank ``clk`` pins the latency of the bank
       views' ``min_clock_tree_path`` (88.7 ps at SS), which is the SRAM clock
       pins' latency, while the routed bank clocks its registers 232 ps after
       its pin. The bank registers ended up 149.7 ps after the top's, and flat
       timing missed hold by 67.6 ps into the banks.
     - major
     - The bank flow writes its register clock latency beside each Liberty
       view (``dict_bank_CORNER.latency``, measured with the pin driven as the
       top drives it), and the top balances its bank trunk to that figure. A
       centre buffer splits the trunk's 300 um wire-dominated stage.
     - ``check-targets``, ``check-flat-timing``
   * - F3
     - The banks and register files lay off the top's M5 and M4 tracks. The
       route stage moved them onto the tracks, which widened the channels to
       10.002 um against the 10 um limit.
     - minor
     - The floorplan steps the banks by 120.816 um (whole M5 pitches, 9.954 um
       channels) and puts the register files on whole 0.048 um steps. The
       route stage now only checks this.
     - ``check-targets``, the router
   * - F4
     - The bank's hand-off Liberty views were timed without wire parasitics:
       the view script extracted them and wrote the SPEF but never read it
       back, and the extraction reaches the timing only through the file. The
       ``clk`` pin read 4.5 fF for 11.6 fF, and ``min_clock_tree_path`` 88.7 ps
       for 157.4 ps at SS. Every top run before run 5 was timed and repaired
       against these views.
     - major
     - The view script reads the SPEF back before it writes the views.
     - top run 5, built on the corrected views
   * - F5
     - The top's strip grid dropped 3.74% on VDD and 3.90% on VSS at peak
       (limit 1.8%). The strip has one row of bumps, with VDD and VSS 80 um
       apart, and its M8 straps (1.6 um on a 10 um pitch) and M7 straps
       carry the current sideways from them.
     - major
     - M8 in the strip at the layer's widest (2 um) on a 6 um pitch, and M7
       with each net every 5.4 um (an earlier version of this entry said
       16.2 um; a count of the straps in the grid database gives 5.4). A
       comparison with openroad's own static analysis on the run-4 layout
       (default activity, not sign-off's figures) gave 20% less drop on VDD
       and 30% less on VSS. That alone does not reach 1.8% (F8).
     - ``ir`` at the top
   * - F6
     - At the top's global route of run 5, one branch of the register tree
       (``clknet_4_13_0_clk_regs``, three pins within 48 um in the band
       between bank 2 and its register files) was routed 311 um up the
       bank's inset and back. The registers below it clocked 600 ps late,
       which gave setup misses of 1.7 ns and a repair of nearly four hours.
       The band under each bank is the only horizontal path there, and the
       global router held back a quarter of each layer.
     - major
     - Global route holds back 10% of each layer (mean usage is 10 to 12%).
       The grt stage lists every clock net whose route spans more than 40 um
       beyond the box of its pins and routes it again on every signal layer.
     - grt stage report, runs/id_dict_route.rst (run 6)
   * - F7
     - ``scan_in[9:2]`` ran straight to the bank scan inputs. The banks'
       views carry a setup arc there in every mode, so in function the top
       was timed from the west-edge ports to bank 3 (about 420 um) and missed
       by 164 ps at global route (run 6), with no placement that could meet it.
     - moderate
     - The top ANDs each bank scan input with ``scan_en``, as it already did
       for the bank scan outputs, so in function the path ends at a constant.
       The flow drops setup from those ports as it does for the outputs. This
       is an RTL change after the freeze, for the reason above.
     - scan shift simulation through every chain, ``slack`` at the top
   * - F8
     - After F5 the top still dropped about 2.9% (openroad's analysis with
       sign-off's layer resistances and instance powers). The worst points
       are the register files, which get only one or two M5 straps per net
       across their M4 rails, so that their current runs sideways on M6.
     - major
     - Each register file gets its own M5 straps, seven per net on a 1.08 um
       pitch, clear of the pin edges. Strip M5 straps lie under the M7 strap
       of their own net, strip M6 is 0.416 um wide, and three VSS M9 straps
       run between the bump columns. The same analysis gives 1.50% on VDD
       and 1.75% on VSS, on the placed database without the later repair
       cells. Not yet checked on a routed database.
     - ``ir`` at the top
   * - F9
     - The tree builder now and then hangs a register or a clock gate far
       from its leaf buffer. On the rebuilt bank (route run 5) a clock gate
       43 um from its leaf buffer had 279.3 ps of clock slew at SS and the
       tree a spread of 141.7 ps; the top's run 8 had two registers, 80 and
       113 um from their leaf buffers, at 165 and 90 ps after detailed route.
     - major
     - The ECO stage of both levels first puts a clock buffer halfway along
       the leaf wire of every clock pin over 80 ps of slew at the loaded
       corners, ahead of the timing round, which then sees the new arrivals.
       That mends the slew but not the late branch behind such a gate: the
       bank's whole run still misses port skew by 53 ps on one register
       behind it (open).
     - ``clocks`` at both levels
   * - F10
     - The bank's ECO router stopped in its third pass with DRT-1231 (a pin
       without an access point) on a scan input that the round had not
       touched, and the stage failed.
     - moderate
     - In an ECO, a net whose pin the router reports without an access point
       loses its wires and the router runs again, at most three more times.
     - the ECO stage's log at each level
   * - F11
     - The route and ECO stages of both levels stopped the detailed router
       after four passes. Top run 8 was left with 1,271 markers after its
       route stage and 2,444 after its ECO, and sign-off found 1,128 routing
       markers, 69 shorts (one of VDD to VSS) and 128 DRC markers there; the
       bank's route run 5 kept 44 and its ECO 307.
     - major
     - The top's route and ECO stages run up to sixteen passes (the router
       stops at none left); top run 9 was left with 3 markers after its route
       stage and 2 after its ECO. In the bank, a trial from run 5's global
       route with sixteen passes left 4 markers after the route stage, but its
       ECO still left 235 (307 with four), since the ECO's retry reroutes the
       whole bank. Most of those 235 were gated clock roots, which carry the
       tree's non-default rules, at M2 spacing to the rails; a second trial
       that cleared those rules before the ECO's router left only the route
       stage's 4 (runs/dict_bank_route.rst, trial 2). The bank's flow keeps
       four passes and the rules until the bank is rebuilt (open).
     - ``routing``, ``drc`` and ``lvs`` at the top
   * - F12
     - Top run 8 dropped 1.88% on VSS (limit 1.8%) at bank 0's west register
       file, 45 um from the nearest VSS bump of the strip's single row; the
       worst VDD points lay 25 to 38 um from a VDD bump.
     - moderate
     - The strip's first bump is ground, which puts a bump of each rail
       within 24 um of each of those points, with as many bumps a rail.
       This did not hold: each register file draws on both rails, and in
       top run 9 VSS fell to 1.36% but VDD rose to 2.43% at the same
       register file, now 40 um from a VDD bump. A fix that brings a bump of
       both rails near each register file is open.
     - ``ir`` at the top (fails on VDD)
   * - F13
     - At a placement density of 0.60 the top's logic was packed at up to
       0.71 between x 170 and 310 um around bank 2's register files, with
       most of the strip empty. Run 8's routing markers lay there (1,111 of
       1,128 in x 250 to 275 um), and in run 9's first attempt global route
       needed 69 extra rounds and routed two clock nets 180 and 276 um out of
       their way, with setup at -1,566 ps before repair.
     - major
     - Routability-driven global placement at a density of 0.50. The peak
       bin fell to 0.51, and global route needed 5 extra rounds, with no
       clock net out of its way.
     - the grt stage's report, ``routing`` at the top

Findings of the closure work
----------------------------

These come from reading the clock arrivals of bank run 5 and top run 9
branch by branch, from a drop study of the top's grid, and from the trials
in runs/dict_bank_route.rst and runs/id_dict_route.rst. Bank route run 6
and top run 10 are built with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F14
     - The tree builder takes the clock gates for macros and clusters them
       four to a leaf buffer within 168 um (bank) and 361 um (top). In bank
       run 5 one leaf drove u_row_compare.g_key_word[1] and
       u_stash.g_entry[5] across 55 by 50 um; all branches lay within 257 to
       293 ps at the clock tree stage, but once routed those two came at 359
       and 312 ps against a mean of 262 ps, with 267 ps of slew at the far
       gate, and the bank missed port skew by 53 ps.
     - major
     - Gates are clustered four within 20 um at both levels. Bank run 6
       spreads 45 ps over its registers after the ECO (127 ps in run 5).
     - ``clocks`` in the bank; the clock figures of each stage
   * - F15
     - The tree's non-default rule (double spacing on 98 of the bank's clock
       nets) was routed by the route stage, but the ECO's router left 235
       markers, most of them M2 spacing of those nets to the rails.
     - major
     - No non-default rule on either tree. Bank run 6's route stage left 1
       marker and its ECO none of its own.
     - ``routing``, ``lvs``, ``drc`` in the bank
   * - F16
     - Bank run 5 met setup at global route with no margin (+2.1 ps on
       probe_key[18] to rsp_local_id[6]) and lost 25.9 ps on that path in
       detailed routing, 19.2 ps of it in data delay. The ECO ended at
       -9.0 ps.
     - moderate
     - Setup is repaired at global route with a 25 ps margin. Bank run 6
       reads +11.6 ps after routing.
     - ``slack`` in the bank
   * - F17
     - At the top the gated branches came 10 to 55 ps ahead of the ungated
       registers at the clock tree stage, and 20 leaves had a register more
       than 30 um from their buffer (a branch buffer of
       u_offset_sum.high_clk stood 100 um from its 9 registers, which saw
       138 ps of slew). After routing, run 9's registers spread 103 ps, one
       port register missed port skew and 10 clock pins missed the 60 ps slew
       limit.
     - major
     - Wide leaves are split and far leaf buffers move to their registers;
       early gated branches get delay buffers; the ECO splits clock pins over
       60 ps at the loaded corners.
     - ``clocks`` at the top
   * - F18
     - With one strip bump row of alternating VDD and VSS on a 40 um pitch,
       a register file (7.54 mW at sign-off) sat near a bump of one rail and
       up to 40 um from the other: 2.43% on VDD at bank 0's west register
       file in run 9, 1.88% on VSS there in run 8.
     - major
     - Each bank's pair is centred on a bump column, one pitch apart, so
       that each register file lies midway between a VDD and a VSS bump. A
       drop study on run 9's grid put both rails at about 1.5%.
     - ``ir`` at the top
   * - F19
     - Sign-off's power and IR drop were taken over the whole bench run
       (13,728 cycles), of which the build pass, the specification's peak,
       is 49%.
     - moderate
     - Power and IR over the build pass (the bench's build_start_ns to
       build_end_ns). On top run 9 power moved from 247.5 to 246.7 mW and the
       drop did not change, since the register files and the banks' fixed
       figures dominate it.
     - ``power`` and ``ir`` at both levels

Review of the closure plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reviewer with no part in the work was given the requirements, the plan,
F1 to F13 and the closure plan, and reported five failing cases. All five
were fixed before bank run 6's global route and top run 10.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 15 ps setup margin at the bank's global route: run 5's route stage
       lost 25.9 ps on probe_key[18] to rsp_local_id[6], on ungated leaves
       that the gate clustering does not touch, so the route stage would end
       near -9 ps.
     - moderate
     - 25 ps margin (F16).
     - ``slack`` in the bank
   * - C2
     - A "15 ps" slew margin: repair_design reads the margin in percent, so
       a 290 ps net would be repaired to 272 ps.
     - minor
     - 5% (16 ps), named as a percentage.
     - ``electrical`` at both levels
   * - C3
     - The ECO's 80 ps clock split (F9) at the slow corner: on these
       wire-dominated leaves TT slew is about 0.95 of SS, so a pin at 63 to
       80 ps at SS is never split and fails 60 ps at TT (run 9: 10 pins, worst
       65.0 ps).
     - moderate
     - Split at 60 ps at the loaded corners (F17).
     - ``clocks`` at both levels
   * - C4
     - Delay buffers ahead of gated branches more than 8 ps early: a BUFx4
       adds about 26 ps at SS, so a branch 10 ps early ends 16 ps late.
     - minor
     - A buffer only while a branch is more than 13 ps early.
     - the clock tree stage's log at the top
   * - C5
     - Power and IR at average, not peak, power (F19).
     - moderate
     - As F19.
     - ``power`` and ``ir`` at both levels

Findings of the closure runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F20
     - The ID macro stood directly on K3. K3's lowest pin (``rd_out[0]``,
       48 nm above its edge) lay within M4 spacing of the ID macro's
       obstruction: bank run 6 kept one marker there after sixteen passes
       and two reroutes of the net.
     - moderate
     - The ID macro stands 2.16 um lower. Bank run 7's route stage had no
       marker, and sign-off's routing check on it found none.
     - ``routing`` in the bank
   * - F21
     - The ECO round, repeated three times on each new extraction for slew
       (bank run 7), mended nothing after the first (repair_design saw the
       new nets through wire load models) and left 2,147 corner spacing
       markers on M2 to M4 that the router's own report did not show; the
       GDS also lost seven M2 end pieces of 3 to 9 nm, which KLayout joins
       into the path before them (LVS).
     - major
     - One round again, then every net with such an end piece is routed
       again inside an incremental global route (ten nets in bank run 8,
       none left). The fill step after that reroute needs a detailed
       placement first, or it places nothing (bank run 8's first try).
     - ``routing``, ``drc``, ``lvs`` in the bank
   * - F22
     - The top's ECO router, after its DRT-1231 retry, settled at 753
       markers (mostly M2 shorts in the strip's middle) where the route stage
       had left one (top run 10's first ECO).
     - major
     - Every signal net is routed again from the guides where the round's
       router leaves markers.
     - ``routing`` at the top

   * - F23
     - Bank run 8 kept 9 pins over the 320 ps slew limit (worst 560 ps at
       SS) on nets that join compare channel A to channel B near the top of
       the macro row. K1 and K2 stand side by side and block M2 and M4, the
       bank's horizontal signal layers, and the vertical M5 cannot carry the
       crossing, so these nets run down to the row's foot and back: for
       ``net4213``, 40 um apart, about 150 um of M2 and M3 (36.5 fF). Global
       route's estimate had them under the limit, and the ECO's repair_design
       sees estimates only (EST-0027).
     - major
     - The ECO reads the routed parasitics first: every net with a load pin
       over 288 ps (10% under the limit) gets a BUFx8 for the loads that a
       macro separates from its driver, placed 1 um past the macros' free
       end and midway across them; with no macro between, midway to the
       slow loads. A trial on run 8's route database put five such buffers;
       its router left no marker, and sign-off's electrical, slack, clocks,
       LVS, placement and grid checks passed on the result (no pin over the
       limit; setup +9.2 ps, hold +6.45 ps).
     - ``electrical`` in the bank
   * - F24
     - The ECO put an output port's buffer at the port, which left the whole
       wire on the driver: ``scan_out[0]``, 160 um from its flop, read 351 ps
       at the buffer's input in bank run 8.
     - minor
     - Where the port lies over 50 um from its driver, the buffer stands
       midway.
     - ``electrical`` in the bank
   * - F25
     - Flat timing of top run 10 with bank run 8 read hold -1.7 ps at FF
       from bank 2's output registers to the top's bank port registers,
       where the top's sign-off with the bank's FF view read +3.2 ps: the
       top's ECO repairs hold to 6 ps against the views, and the view's
       206 ps clock-to-output arc carries the specification's 5% derate as
       one arc.
     - moderate
     - The flow, and not sign-off, applies an early derate to the bank
       views' arcs below the SDC's (0.85 against the 0.88 of F39), so that
       the top's hold repair asks about 6 ps more at FF on the bank's
       outputs and nowhere else.
     - flat timing (own check)
   * - F26
     - The input slice misses setup: the input budget counts from the
       registers' mean clock (at_mean_arrival), and under the
       specification's 5% OCV on a tree of about 450 ps the early-derated
       capture clock of a register stands about 45 ps ahead of the
       late-derated mean. Run 10's ``beat_key`` registers, clocked 17 ps
       ahead of the mean once routed, missed by 45.8 ps from
       ``s_axis_tvalid``; the tree stage's estimate had their leaves within
       13 ps of its target.
     - major
     - The ECO delays each leaf buffer that clocks an input-slice setup miss
       at SS by one BUFx4 for each 25 ps of the miss (at most two), while the
       leaf's own registers keep 20 ps of launch slack; the round's repair
       then sees the new clock. A trial on run 10's route database put one
       buffer ahead of each of four leaves, and the round's repair reached
       +0.5 ps in the flow's estimate (-2.0 ps without).
     - ``slack`` at the top
   * - F27
     - F22's fix cost setup and cleared nothing: after the round's DRT-1231
       retry the router settles at 750 to 790 markers from its first pass
       on, and neither every signal net routed again (run 10: 754) nor the
       marker nets alone (a trial: 785) moved the count. Sign-off's routing
       check found one marker on each database (the route stage's M4
       end-of-line at bank 1's register file), and each reroute took setup
       from the round's -2.0 ps to -65.0 and -62.8 ps in the flow's
       extraction (-45.8 and -45.6 ps at sign-off).
     - major
     - No reroute after the round; the router's markers stay in its report,
       and sign-off's routing check judges the database.
     - ``routing`` and ``slack`` at the top
   * - F28
     - The flow's ECO repairs hold in one session with every corner loaded.
       There ``at_mean_arrival`` takes as the port budgets' reference the
       register nearest the mean at all corners at once, which at the fast
       corner alone lies some ps off its mean. Port paths then read better
       in the flow than at sign-off, which times one corner a session: bank
       run 9's ``scan_in[0]`` to the first chain flop read +5.9 ps of hold in
       the flow and -2.2 ps at sign-off, and top run 11's seven input-slice
       endpoints from ``s_axis_tdata`` met hold in the flow and missed by up
       to 5.6 ps at sign-off.
     - major
     - A closing ECO stage after the ECO at both levels (``close``). It times
       the ECO's database as sign-off does, one openroad session for each
       corner and mode on the ECO's extraction, and puts BUFx2 delay buffers
       ahead of each endpoint under 4 ps of hold while the endpoint keeps
       10 ps of sign-off setup slack; their nets alone are routed again. The
       gain and the setup cost of each buffer are measured in the flow's
       session as changes of slack, which the reference's offset does not
       touch. The stage times its result the same way and writes it to its
       report. Trials on the release databases: bank -2.2 to +5.9 ps at FF
       (two buffers, no router marker); the top's figures are in the run
       records.
     - ``slack`` at both levels
   * - F29
     - The bank's Liberty view gives each input one setup value, found with
       a BUFx4 driving the pin, so it holds for a sharp edge only. The top's
       reset register reaches the banks over 70 to 130 um of wire, and on
       top run 11 the reset arrived at bank 0 with 202 ps of slew at SS. The
       bank's input buffer then took 123 ps, some 60 ps more than the view
       counts: flat timing missed setup by 3.1 ps into bank 0's reset flops
       while the top's own timing of that path read +49.5 ps.
     - major
     - The top's placement stage puts a BUFx4 2 um outside each bank's
       ``rst_n`` pin, so that the long wire ends at a cell that the top
       times, and the bank's pin gets a sharp edge (23 ps at SS on a trial
       on run 11's global placement). Other bank inputs meet flat timing and
       keep their wiring.
     - flat timing (own check)
   * - F30
     - Setup repair in the flow's three-corner session chases the output
       ports, whose budgets it reads some 15 ps worse than sign-off at SS
       (``m_axis_tdata[30]``: -15.3 ps against +0.9 ps). On a trial on top
       run 11's ECO database, ``repair_timing`` resized 21 cells, and with
       their nets routed again the one real miss went from -1.05 to
       -6.71 ps.
     - moderate
     - The closing ECO mends setup only where sign-off's own timing finds
       less than 6 ps: the cells of each such path are swapped to the next
       faster flavor (RVT to LVT to SLVT) in place, twice at most. The
       flavors share their layout apart from the implant, so no cell moves
       and no wire is routed again. The margin was 3 ps, acted on only where
       setup missed, until top run 13 passed sign-off by 0.5 ps; with 6 ps
       (commit 9b495d8) top run 14 passed by 6.0 ps.
     - ``slack`` at the top
   * - F31
     - The ECO's input-slice leaf delays (F26) are bounded by the leaf's
       launch slack alone. On top run 12 a leaf of seven output-slice
       registers (``m_axis_tdata[45]`` and others), whose inputs from
       ``m_axis_tready`` missed setup in the flow's reading, took two delay
       buffers and stood 64 ps after the registers' mean at SS and 48 ps at
       TT: sign-off's port skew limit is 45.5 ps, and ``clocks`` failed.
       After the closing ECO, sign-off's own timing left one setup miss,
       ``m_axis_tready`` to ``m_axis_tdata[30]`` (-7.7 ps), on a path of
       SLVT cells into a register 70 ps before the port budget's reference.
     - major
     - The ECO's leaf delay also keeps each register of the leaf at most
       30 ps after the registers' mean at SS (the same midway arrival and
       mean that the port budgets use). The closing ECO gets one more step
       for a setup miss that the flavors leave: a BUFx4 between the leaf and
       the capture register's clock pin, at most two, while the register's
       data pins keep the hold target, its own launches keep 10 ps and it
       stands at most 30 ps after the mean at SS. A buffer that breaks one of
       these is taken out again by odb (``remove_buffers`` with a name that
       matches nothing strips every buffer).
     - ``clocks`` and ``slack`` at the top
   * - F32
     - Top run 13's ECO router stopped twice with DRT-1231 and, run again in
       the same session, stayed at 674 markers (350 shorts) for twelve
       passes. One router pass in a fresh session over the database that the
       stage saved found none, and the closing ECO's router, also in a fresh
       session, reported none. The count that the ECO stage prints after such
       stops is not the database's, and a repair that reads it (the marker
       round of flow/common/marker_reroute.tcl, run 13) routes 358 nets
       twice for nothing.
     - minor
     - The marker round is taken out (commit 9b495d8): the ECO stage's own
       comment already recorded, from runs 10 and 11, that rerouting the
       nets of such markers never moved their count and cost setup, and
       sign-off's ``routing`` and ``lvs`` checks judge the saved database.
       The stage still prints its router's count, as a figure of its
       session only.
     - ``routing`` and ``lvs`` at the top (top run 14)
   * - F33
     - The bank's clock tree stage gave different databases from the same
       placement database (SHA-1 equal) at eight threads: bank route run 11
       and run 12 part at ``optimize_mirroring`` after the timing repair
       (5,545 against 5,543 cells mirrored; every line of the two logs
       before it is equal). A trial saved the database just ahead of that
       command inside the stage (whose own call then mirrored 5,545), and
       ``optimize_mirroring`` on that saved database in four fresh sessions,
       at one and eight threads, mirrored 5,543 each time, with the same
       orientations. A second such trial saved a database byte for byte
       equal to the first's, and its own in-session call mirrored 5,543.
       The command's result depends on the session's state after the repair,
       not only on the database, and everything before it repeats.
     - minor
     - The placement and clock tree stages of both levels save their
       database unmirrored, and ``save_stage_mirrored`` (flow/common/flow.tcl)
       runs ``optimize_mirroring``, the stage's reports and the save in a new
       session (flow/common/mirror.tcl). Two runs of each stage from one
       database at eight threads then gave byte-equal databases at both
       levels (bank place and clock tree from run 12's global placement; top
       floorplan to final from run 14's netlist and bank views, each stage
       equal to its twin). The top's place stage repeated run 14's database
       exactly even before the change, so the two clean runs of the top
       parted at its clock tree stage or later, which the change covers. The
       release build is compared stage by stage with a second build
       (runs/runs.rst).
     - stage SHA-1 in the release record
   * - F34
     - The GDS stream is not byte-repeatable: two streams of bank route run
       11's final DEF by flow/common/stream.py differ in 356 bytes, all in
       the time stamps of the library and structure records that KLayout
       writes by default. The top's ``levels`` check compares the bank GDS
       inside the top's with the one that the bank's own run judged, so a
       re-stream of an unchanged database needs both sign-off runs again.
     - minor
     - flow/common/stream.py writes the GDS with KLayout's time stamps off.
       Two streams of bank route run 12's final DEF gave equal files, and
       sign-off's ``drc`` and ``lvs`` passed on that stream.
     - stage SHA-1 in the release record
   * - F35
     - The bank's register clock spread grew from 45.1 ps at SS in bank
       route run 6 to 60.8 ps in run 8 and 64.7 ps (239.0 to 303.7 ps) in
       run 12. Up to global route the only input that changed is the
       floorplan (the ID macro 2.16 um lower), which changed how the tree
       builder split the 44 clock gates. In run 12 one branch buffer drives
       six leaves over 125 um, among them eight tracker entries and the key
       words of channel A, and global-route parasitics make that branch 21
       to 35 ps later than at the clock tree stage, against 8 ps for the
       others. The macro trunk, hung straight on the root net with about
       100 um of wire, loads the balanced tree in every run: taking it off
       run 12's clock tree database moves the gated registers from 272.6 and
       281.8 ps to 265.5 and 266.8 ps, beside the ungated ones at 266.4 ps.
     - minor
     - The trunk is fed by a buffer of its own beside the driver of the node
       that the lead search picks, and the macro leaves are BUFx12f, since a
       BUFx4 takes about 88 ps into a macro's 25 fF clock pin at SS and left
       too little lead. From run 12's placement database the spread at global
       route fell from 63.4 to 35.7 ps at SS (49.7 to 27.9 ps at FF), the
       latest port-facing register from +35.8 to +20.2 ps after the mean,
       setup from +23.4 to +24.9 ps and hold stayed at +8 ps at FF. What is
       left is mostly the channel A key words behind the six-leaf branch.
     - ``clocks`` at the bank, release build
   * - F36
     - Two clean builds of commit 086e37d, side by side at the same thread
       counts, gave equal files at every bank stage and at the top up to
       placement, and parted at the top's clock tree stage. The two
       unmirrored databases hold the same cells, places and nets, with a
       few of ``repair_timing``'s buffers in other records of the instance
       table, and the stage logs are equal; from global route on the
       contents differ. The stage run again from one placement database gave
       one database four times in one environment (twice with ASLR off),
       another with one more variable of 40 characters, and a third with 80
       characters. The builds' make command lines differed, and make passes
       its variables to every recipe.
     - minor
     - Every stage session runs in a fixed environment (``STAGE_ENV`` in
       flow/common/rules.mk), whose PATH is the system's default (F40). Two runs of
       the top's clock tree stage so, under outer environments of different
       sizes, gave one database (eb4f9be96421). In the release build of
       commit 4161f76 and its second build, whose make command lines differed
       as A's and B's had, all 51 stage files of both levels were equal,
       and a third build in a clone at a path 17 characters longer gave the
       same 51 files.
     - runs/repeatability.rst
   * - F37
     - The top's detailed route left one router marker in top run 15 and in
       its second build, which the ECO and the closing ECO kept and sign-off's
       ``routing`` check fails on: an M4 end-of-line keep-out between the
       nets of ``rdata_out[29]`` and ``rdata_out[33]`` at the west edge of bank
       1's information store register file (113.617, 18.084 um).
     - serious
     - Tried on run 15's closing ECO database: one router pass in a fresh
       session kept it (424 s), and routing both nets again from an
       incremental global route put it back at the same place (330 s).
       Routing again all 42 signal nets on the register file's pins within
       2 um of the marker left none (387 s). The final stage of both levels
       now does that for every marker that the closing ECO leaves, at most
       twice (flow/common/markers.tcl). In top run 20 the closing ECO left
       13 markers, and one round routed 18 nets again and left none (F40).
     - ``routing`` at the top, top runs 16 and 20
   * - F38
     - The targets check found the banks' registers up to 31.2 ps ahead of
       the top's at SS in top run 15, over the 30 ps limit. With the bank's
       new tree (F35) the banks' registers sit 236.4 ps behind the bank pin
       (run 14: 245.2 ps). The top's balance adds 24 ps delay buffers and
       stopped 5.8 ps short inside its 10 ps tolerance; the rest of the clock
       tree stage and routing then moved the top's registers 13.6 ps later
       while the bank pins stayed (18.8 ps early at the final stage), and
       the check reads the banks' latency from sign-off's parasitics 9.4 ps
       under the view's figure.
     - minor
     - The balance aims the banks' registers 13.6 ps after the top's at SS
       (flow/id_dict/cts.tcl, committed after the release build). From run
       15's placement database the clock tree stage then stopped one buffer
       earlier, with the banks' registers 14.3 ps after the top's at SS and
       22.2 ps at FF. In top run 16, a trial on the release build's bank,
       the check passed at 13.2 ps, and flat timing then failed on hold
       across a bank boundary (-3.7 ps at SS, F39). In the release build
       (top run 17) the check passed at 15.0 ps.
     - ``make check-targets``, top runs 16 and 17
   * - F39
     - Flat timing failed on hold in top run 16 from bank 2's ``req_credit``
       register into the top's ``g_bank[2].u_bank_port.credit_back`` (-3.7 ps
       at SS, -0.4 ps at FF), where the top's sign-off through the bank's
       Liberty view read +9.1 ps at SS. The view gives each output one
       clock-to-output arc, and ``write_timing_model`` writes it from the
       bank's latest path without derate: 322.5 ps at that pin's load, which
       the top's 5% early derate takes to 306.3 ps, against 293.4 ps from the
       bank's cells in flat timing. The earliest path is shorter than the
       latest by the minimum pin and wire capacitances (314.3 against
       331.0 ps at 4 fF without derate on run 13's final database) and, on
       some outputs, by another register behind it. Over the bank's outputs
       on that database, the earliest derated arrival was 0.884 to 0.910 of
       the arc at SS and 0.897 to 0.912 at FF.
     - serious
     - Both top SDCs give the bank views an early cell derate of 0.88 (the
       late derate stays 1.05), so that the top's own repair and sign-off see
       the boundary's hold at least as badly as flat timing does. On top run
       16's final database this leaves one hold miss at the top, the path
       above (-13.5 ps at SS, -6.4 ps at FF), and no other endpoint under
       0 ps. In the release build (top run 17) sign-off read that path at
       +10.0 ps at SS, and flat timing passed with
       hold +9.5 ps across a bank boundary (+19.7 ps at SS).
     - ``make check-flat-timing``, top run 17
   * - F40
     - ``make signoff`` from a clean checkout stopped in the top's final
       stage with "the database holds no fill". The closing ECO had left
       router markers, the final stage routed their nets again and left none,
       and ``filler_placement`` then placed no fill: ``remove_fillers`` takes
       the fill out of the database, but the detailed placer's grid in that
       session still counts its sites as taken. The stage sessions also took
       PATH from the caller, so a caller's PATH changed the environment's
       size, which moves the top's results from the clock tree stage on
       (F36). Two builds of one flow whose stage sessions had PATH variables
       of 60 and 174 characters gave equal bank files, parted at the top's
       clock tree stage, and left 13 and 33 markers after the closing ECO.
     - serious
     - After a marker reroute the final stage runs a detailed placement with
       every placed cell locked, which renews the placer's grid and moves
       nothing, and then places fill. A cell that moved anyway, or no fill
       placed, stops the stage (``refill`` in flow/common/markers.tcl). The
       stage sessions and the bank's view sessions get the system's default
       PATH, whatever the caller's. In top run 20 the final stage routed 18
       nets of 13 markers again, left no marker and placed 82,489 fill cells.
       In the other build (PATH of 174 characters) it routed 37 nets of 33
       markers, left none and placed 82,492.
     - the final stage's fill check, top run 20, runs/repeatability.rst
