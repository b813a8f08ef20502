Bank partition: clock tree, global and detailed route
=====================================================

Built from the working tree after c2af3c7 (065ee3d when the run started),
which had uncommitted changes. ``make bank-route`` rebuilt ``dict_bank`` from
its floorplan (the flow library had changed) through the clock tree, then
ran the new stages: global route with repair (``grt``) and detailed route
with fill (``route``). The ECO, final, GDS and view stages and the sign-off
run had not yet run when this record was written, because detailed routing
had not finished. Four threads were used for every openroad run.

Clock tree
----------

The rebuild gave exactly the figures of the trial run (17,892 cells, setup
+1.7 ps at SS, hold +1.0 ps). With the placement estimate, the tree reads:

======  ===========================  ============  =============================
Corner  Register insertion (ps)      Spread (ps)   Macro lead (ps)
======  ===========================  ============  =============================
SS      278.8 (256.0 to 299.5)       43.6          61.5 to 70.5
FF      159.2 (144.3 to 176.1)       31.8          29.5 to 38.0
======  ===========================  ============  =============================

The spread counts the 4,779 registers only. ``report_clock_skew`` gives
174 ps, because it also counts the clock gates' CLK pins as targets. About
100 ps of the insertion is a chain of five BUFx12f delay buffers at the
root of the ungated branch, which the tree builder added to balance it
against the branches behind the clock gates (44 gate sinks on the
root net).

The lead stays below the planned 80 ps, and it was kept. The paths on both
sides of the macros are equally tight at SS:

.. code-block:: text

   u_key_sram0.u_macro/addr_in[7]   slack  2.4   (register into the macro, loses with the lead)
   u_key_sram0.u_macro/addr_in[7]   slack  3.1   (macro to macro, no gain from the lead)
   rsp_local_id[7] D                slack  1.7   (macro read and first match, gains with the lead)

Another 10 ps of lead would move about 10 ps from the address paths to the
read path, and the address paths would then fail. Hold into the macros is
+4.4 ps at FF (``u_id_sram.u_macro/wd_in[63]``).

Global route
------------

The platform's 0.25 adjustment on M2 to M5 routed without overflow after 15
extra iterations of the router. Usage is highest on M3:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        324466    65333      20.14%          0
   M3        445740   138033      30.97%          0
   M4        341458    42959      12.58%          0
   M5        328752    42509      12.93%          0

With global-route parasitics, setup fell to -108.1 ps (TNS -4,506 ps) and
hold to -41.4 ps. The worst path runs from ``probe_key[14]`` through a
15-fanout buffer and an OA222x2 of 174 ps, then the OR trees of the first
match, to ``u_rsp_queue.stored[1][7]``. Repair at global route
(``estimate_parasitics -global_routing``, then ``repair_design`` and
``repair_timing`` with a hold margin of 8 ps) brought setup to +0.3 ps at SS
and hold to +6.1 ps at FF, with 58 slew buffers and 1,011 hold buffers. Most
hold repairs are scan shifts between flops on different clock gates, for
example ``u_tracker.entry_key[1492]`` (entry 23) to
``u_tracker.entry_key[404]`` (entry 6). The hold repair took about 20 of the
stage's 27 minutes.

With global-route parasitics the register spread grows to 95 ps at SS
(insertion 266.7 to 362.1 ps), while the port registers stay within 21.4 ps
of the mean at SS and 10.8 ps at FF. The layout picture shows that channel A
(between K0 and K1) is still almost empty of cells, as after placement.

Detailed route
--------------

Fill of all three Vt flavours is placed before the router runs, so that it
routes around the decap cells' metal (fill of one flavour only stopped
``filler_placement`` with DPL-0050, "No fillers found for RVTN"). Pin access
took 6 minutes. The first pass took 33 minutes and left 7,741 markers,
mostly M2 end-of-line keep-out and M2 and M3 spacing and shorts:

.. code-block:: text

   Viol/Layer     M1   V1    M2   V2   M3   V3   M4   V4   M5
   CutSpcTbl       0    0     0    0    0  122    0   88    0
   EOL             0    0   356    0   87    0   41    0    1
   Metal Spacing  29    0   183    0  454    0  125    0   79
   Recheck         0    0  1065    0  761    0  231    0   32
   Short           0    1   676   44  323    9  102   13   58
   eolKeepOut      0    0  2307    0  306    0  239    0    9

The first repair iteration was still running about an hour later.

Figures
-------

=====================  ==========  ==========  ==========  ========  ======  ======  ===================
Stage                  WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC     Cells   Area, utilization
=====================  ==========  ==========  ==========  ========  ======  ======  ===================
Clock tree             +1.7        0           +1.0        n/a       n/a     17,892  10,241 um2, 53%
Global route, before   -108.1      -4,506      -41.4       0         n/a     17,892  10,241 um2, 53%
Global route, repair   +0.3        0           +6.1        0         n/a     18,965  10,331 um2, 53%
Detailed route pass 0  n/a         n/a         n/a         n/a       7,741   18,965  10,331 um2, 53%
=====================  ==========  ==========  ==========  ========  ======  ======  ===================

Slack is setup at SS and hold at FF, both read by the flow with its own
parasitics (placement estimate at the clock tree, global route after that).
SLVT is 4.9% of the cells after global route.

Stream-out check
----------------

The GDS rule stops on any warning of the stream-out other than the empty
``fakeram_256x128`` cell and the DEF units note. This was checked once by
hand on a scratch copy of the global-route database: with a ``.lyt`` whose
LEF paths were counted from the wrong folder, KLayout printed ``Warning:
Invalid via name: VIA45`` for every via, and the rule failed and left no GDS.
With the generated ``.lyt``, the same DEF streamed with its vias (V2 to V5
present). The view script stops when extraction writes no SPEF: on that
unrouted copy, RCX-0107 ("Nothing is extracted out of 19321 nets") left no
SPEF.

Second run: chains by clock gate, placement density 0.45
--------------------------------------------------------

Most of the 3,700 hold buffers of the first run sat on scan steps between
flops of different clock gates, whose branches differ by up to 95 ps, and
the compare logic packed into one dense block beside K1 and K2 at a target
density of 0.60. The second run stitches the bank chains serpentine by
columns but keeps the flops of each clock gate together (77 clock groups in
the two chains), and places at a density of 0.45. Working tree after d5a1610
(the flow files of a486456). Detailed routing stops after the first pass
(``-droute_end_iter 0``), and the ECO stage was not run, because its repair
would start a second detailed route. The final stage took the routed
database as it was.

.. code-block:: text

   Scan: chain scan_in[0] -> scan_out[0], 2389 flops in 4 columns, 34 clock groups
   grt SS: setup WNS -32.4 ps, TNS -362.0 ps
   [INFO DRT-0199]   Number of violations = 8029.
   final SS: setup WNS -31.9 ps, TNS -459.0 ps
   Clock final SS: 4779 registers, insertion 259.9 ps (min 221.0, max 333.3), skew 112.3 ps

=====================  ==========  ==========  ==========  ========  ======  ======  ===================
Stage                  WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC     Cells   Area, utilization
=====================  ==========  ==========  ==========  ========  ======  ======  ===================
Global place           -144.7      -8,236      n/a         n/a       n/a     14,224  n/a
Detailed place         -2.5        -6.2        n/a         n/a       n/a     n/a     n/a
Clock tree             +1.3        0           n/a         n/a       n/a     15,559  n/a
Global route, repair   -32.4       -362        +8.0        0         n/a     15,721  n/a
Routed and extracted   -31.9       -459        +3.5        n/a       8,029   15,721  10,098 um2, 52%
=====================  ==========  ==========  ==========  ========  ======  ======  ===================

Grouping the chains removed about 3,200 hold buffers and cut the global
route stage from 27 to 3 minutes. The spread placement cost setup: repair
at global route ended at -32.4 ps instead of +0.3 ps, on the path from
``probe_key`` through two 15-fanout buffers and the compare OR trees to
``u_rsp_queue``. The first router pass took 24 minutes and left about as
many markers as before (8,029 against 7,741), so the density was not the
cause of the slow routing. The markers are mostly M2 end-of-line keep-outs,
M2 and M3 shorts and spacing, in the compare channels under the key macros.
The macros lead the registers by 63 to 74 ps at SS.

The GDS and the views in ``build/dict_bank/final`` (LEF, Liberty at SS, TT
and FF, each from its own session with its own extraction, SPEF per corner
and the netlist) were written from this database. The layout picture is
runs/dict_bank_final.png.

Third run: the router without fill in its way
---------------------------------------------

Until this run, the route stage placed the fill cells (decap cells of every
Vt and fillers) before the router ran, so that 65,610 instances stood in the
router's way instead of 15,721 cells and taps, and the decap cells' M1 shapes
sat beside every pin. Two probes started from the second run's clock-tree and
global-route databases, four threads each:

* Global-route adjustments of 0.55 on M2 and 0.45 on M3 (0.25 above), to
  push wires off the lower layers: the global router still had overflow
  after 60 extra iterations, so the channels need that M2 and M3 capacity.
  The probe was stopped.
* The same global route, with fill placed only after the router, and the
  router allowed four passes (``-droute_end_iter 3``):

=====  ===========  ==========
Pass   Markers      Minutes
=====  ===========  ==========
0      8,019        30
1      1,088        41
2      817          26
3      37           20
=====  ===========  ==========

  A third probe added placement padding of one site on each side before the
  global route: 7,756 markers after the first pass, against 8,019, at the
  cost of setup (-53.0 ps at global route against -32.4 ps). It was stopped
  in its second pass.

The flow now fills after the router (``flow/dict_bank/route.tcl``), and the
route stage stops after four passes. The second probe's database, from a route
script that does what the committed one does, became the bank's route stage: setup
-30.1 ps at SS, TNS -371.5 ps, 15,721 cells, SLVT 5.7%, and the clock tree of
the second run unchanged (register insertion 259.5 ps at SS, spread
112.0 ps, macros 62 to 73 ps ahead).

ECO on the third run, stopped
-----------------------------

The ECO stage now also buffers ports that meet logic directly (the chain
stitch joined ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[1]`` to their
flops after buffer_ports had run), repairs slew and capacitance with
repair_design, and fills after its router. On the third run's database its
repair reached setup +0.04 ps at SS and hold +6.3 ps, with three port
buffers, four slew buffers in seven nets, 29 resized cells, 14 hold buffers
and 124 nets to reroute. Its router was still in its first pass after 47
minutes and was stopped, to leave time for sign-off. The final stage, the
GDS and the hand-off views in ``build/dict_bank/final`` were then made from
a copy of the routed database as it was (37 router markers, setup
-30.1 ps), and the layout picture runs/dict_bank_final.png is of that
database. An ECO route on this bank has not yet finished; a
metal-only round that keeps the other wires would suit it better than a
full router pass.

ECO on the third run, to the end
--------------------------------

The ECO stage of commit 6d84141 (three router passes) ran to the end on a
copy of the third run's routed database in a scratch folder, four threads.
Its repair matched the stopped run. The router's first pass rerouted the
whole bank, not only the 124 changed nets:

=====  ===========  ==========
Pass   Markers      Minutes
=====  ===========  ==========
0      1,126        25
1      286          25
2      245          10
=====  ===========  ==========

.. code-block:: text

   ECO: 245 router violations
   eco SS: setup WNS -2.3 ps, TNS -3.7 ps
   eco FF: setup WNS 184.1 ps, TNS 0.0 ps

Hold came to +6.3 ps. Setup after extraction is 2.3 ps short of the
+0.04 ps that the repair reached on the routed wires' parasitics. Since the
route stage needed its fourth pass to come from 817 markers to 37, the ECO's
router now runs four passes as well (commit f0d6c9a). This database was not
taken as the bank's final: the top's run 5 was already built on the third
run's views, and 245 markers are worse than the 37 it replaces.

ECO on the third run, four router passes
----------------------------------------

The ECO stage of commit f0d6c9a (the shared round, four router passes) ran
on another copy of the third run's routed database, four threads. The repair
and the first three passes repeated the run above exactly; the fourth pass
brought the markers from 245 to 30 in 11 minutes (78 minutes of routing in
all):

.. code-block:: text

   ECO: 30 router violations
   eco SS: setup WNS -3.3 ps, TNS -6.9 ps
   eco FF: setup WNS 185.5 ps, TNS 0.0 ps
   Clock eco SS: 4779 registers, insertion 259.4 ps (min 221.2, max 332.5), skew 111.3 ps

Hold is +6.4 ps. This database became the bank's ECO stage, and the final
stage, GDS and hand-off views were made from it. Its LEF is identical to
that of the routed database, and the register clock latency of its views is
240.6 ps at SS (240.7 ps before). The bank grid of this database is the one
of run 3 (M5 straps every 5.4 um).

Run 4: M5 straps every 2.7 um (scratch)
---------------------------------------

Sign-off found 0.73% of drop on VDD_DICT and 0.70% on VSS (limit 0.6%), worst
at a clock leaf buffer in the compare logic. In the bank grid, a cell's
current leaves its M2 rail through a stack of three single cuts (V2 to V4,
46 ohm as sign-off counts them) at each M5 strap, and runs up to 2.7 um along
the 0.018 um rail to reach one. A comparison with openroad's own static
analysis on the third run's layout (default switching activity, the SRAMs at
4 mW, the M6 pins as the feed; not sign-off's figures) gave:

=========================  ===========  ===========
M5 strap pitch             VDD_DICT     VSS
=========================  ===========  ===========
5.4 um (run 3)             0.60%        0.54%
2.7 um                     0.26%        0.24%
=========================  ===========  ===========

The bank was rebuilt from its floorplan with the M5 straps every 2.7 um, in a
scratch folder, four threads (grid 50 s, global placement 201 s, placement
59 s, clock tree 406 s, global route 233 s):

.. code-block:: text

   cts SS: worst setup +4.75 ps, hold +3.82 ps (run 3's tree: +1.25 ps, +4.45 ps)
   grt SS: setup WNS 0.4 ps, TNS 0.0 ps
   grt FF: setup WNS 183.1 ps, TNS 0.0 ps
   grt: hold +8.11 ps, 16 extra global-route iterations

The route stage took 7,686 s, four passes:

=====  ===========  ===========
Pass   Markers      Run 3
=====  ===========  ===========
0      9,235        8,019
1      1,823        1,088
2      1,417        817
3      119          37
=====  ===========  ===========

.. code-block:: text

   route SS: setup WNS -14.1 ps, TNS -141.2 ps
   route FF: setup WNS 198.1 ps, TNS 0.0 ps
   Clock route SS: 4779 registers, insertion 259.6 ps (min 236.4, max 299.0), skew 62.7 ps

Hold after extraction is -9.3 ps. The tree of this run spreads 62.7 ps at SS,
against 112.0 ps in run 3. The denser M5 straps cost the router: 119 markers
after four passes against 37. The ECO stage was started on this database in
the same scratch folder.

Run 4 to the hand-off views
---------------------------

The ECO stage ran on run 4's routed database in the same scratch folder, four
threads, and its database then became the bank's recorded one
(build/dict_bank), since the committed grid script is the 2.7 um one. The
round repaired setup, hold, seven slew violations and three bare ports, and
129 nets were rerouted. The router's four passes left 1,076, 305, 265 and 38
markers.

.. code-block:: text

   ECO: SS routed setup -14.1 ps, hold -9.3 ps
   ECO: repair for SS, FF, ports, slew
   eco SS: setup WNS -23.1 ps, TNS -101.5 ps
   eco SS: 4779 registers, insertion 259.5 ps (min 235.3, max 301.4), skew 66.2 ps

The final stage, the GDS and the views (one openroad session a corner) were
then made with ``make bank-views`` and eight threads. The register clock
latency behind the clock pin is 241.1 ps at SS, 179.2 ps at TT and 145.0 ps
at FF. The LEF differs from run 3's only in the height of its obstructions
(180.149 um for 180.104 um).

=====================  ===========  ===========
Figure                 Run 3 ECO    Run 4 ECO
=====================  ===========  ===========
Setup at SS            -3.3 ps      -23.1 ps
Hold (worst corner)    +3.5 ps      +2.9 ps
Router markers         30           38
Static drop VDD_DICT   0.73%        0.32%
Port skew              72.9 ps      40.7 ps
=====================  ===========  ===========

The drop and port skew figures are sign-off's (runs/dict_bank_signoff.rst).
Setup got worse in the ECO's routing, on a path whose fan-out buffer drives
37 fF through a long wire into an XOR. Slew, routing, LVS and DRC misses
that the ECO's router left are listed in signoff/pending; no further round
was run.

Run 5: the same inputs on a replaced machine
--------------------------------------------

The machine was replaced, and the build folder with run 4's databases went
with it. The bank was rebuilt from a clean build folder at 687c93e (the
inputs of run 4) with ``make bank-grt`` and then ``make bank-views``, four
threads. Synthesis gave 14,692 cells. Stage times: floorplan 13 s, grid
34 s, global placement 115 s, placement 36 s, clock tree 235 s, global
route 436 s, detailed route 3,786 s.

The run did not repeat run 4, although inputs and thread count were the
same: after the tree, setup was +1.9 ps (run 4: +4.75 ps) and hold +5.4 ps
(+3.82 ps), and the two runs part from there. Runs repeat at a fixed thread
count on one machine; across machines they did not.

.. code-block:: text

   cts SS: setup WNS 1.9 ps, TNS 0.0 ps; hold +5.4 ps
   grt SS: setup WNS 0.1 ps, TNS 0.0 ps; hold +7.4 ps, 320 hold buffers
   grt: 17121 cells, LVT 7372, RVT 8724, SLVT 1025 (6.0%)
   route SS: setup WNS -23.8 ps, TNS -436.3 ps; hold +5.0 ps
   Clock route SS: 4779 registers, insertion 261.8 ps (min 233.3, max 375.1), skew 141.7 ps

The router's four passes left 8,729, 1,530, 1,196 and 44 markers (run 4:
119). The tree's spread of 141.7 ps (run 4: 62.7 ps) comes from one leaf,
``clknet_leaf_6_clk``, which reaches four clock gates of ``u_row_compare``
and ``u_stash``. Its buffer stands at (72.3, 121.2) um and the farthest gate
at (34.6, 126.6) um, 43 um away by placement; the clock pin of
``u_row_compare.g_key_word[1].u_clock_gate`` sees 279.3 ps of slew at SS and
that of ``u_stash.g_entry[5].u_clock_gate`` 123.5 ps, against at most 46 ps
elsewhere. Why a wire of that length gives so much slew (its route or its
load) was not examined. The top's new global route showed slow clock pins
on two registers, 80 and 113 um from their leaf buffers. The ECO stage of both levels now first puts a clock buffer halfway
along the leaf wire of every clock pin over 80 ps of slew at the loaded
corners (``flow/common/clock_split.tcl``); the bank's ECO of run 5 was
started again with it.

Run 5: ECO, final and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO of run 5, at 0e669c3's flow, stopped after 47 minutes in its
router's third pass with DRT-1231 at the scan input of
``u_tracker.g_entry[7].waiting``, a net that the round had not touched, and
the stage failed. With the router retry of 4234ff9 the stage ran again
(4,653 s, four threads): the router stopped at the same pin, the retry
destroyed that net's wires and routed again from the start.

.. code-block:: text

   ECO: 2 clock pins over 80.0 ps of slew (279.3 and 123.5 ps, both on clknet_leaf_6_clk)
   ECO: SS routed setup -23.8 ps, hold 14.5 ps; FF hold 5.0 ps (after the clock buffers)
   ECO: repair for SS, ports, slew: 3 port buffers, 2 buffers for slew, 11 hold buffers, 122 nets rerouted
   router passes, first try: 1,228 and 273 markers, then DRT-1231
   router passes, retry: 1,489, 539, 513 and 307 markers
   eco SS: setup WNS -9.0 ps, TNS -71.6 ps; hold +5.1 ps
   Clock eco SS: 4779 registers, insertion 262.1 ps (min 235.1, max 361.7), skew 126.7 ps
   final: 17,139 cells, SLVT 6.1%, 10,228 um2 (53%)

The legalizer moved the buffer for ``u_row_compare.g_key_word[1]``'s gate
from the wire's midpoint, (53.5, 123.9) um, to (36.3, 123.7) um, next to
the gate, so the long wire now ends at the buffer. The registers behind that
gate stay about 100 ps late (the tree's maximum of 361.7 ps). The final
stage, the GDS and the views (one openroad session a corner) were then made
by the same ``make bank-views``. The register clock latency behind the clock
pin is 243.2 ps at SS, 180.8 ps at TT and 146.5 ps at FF (run 4: 241.1,
179.2 and 145.0 ps). The LEF differs from that of the global-route views,
which top run 8 used, only in the height of its implant-layer obstructions
(180.104 um for 179.303 um).

=====================  ===========  ===========
Figure                 Run 4 ECO    Run 5 ECO
=====================  ===========  ===========
Setup at SS            -23.1 ps     -9.0 ps
Hold (worst corner)    +2.9 ps      +5.1 ps
Router markers         38           307
=====================  ===========  ===========

Trial: sixteen router passes from run 5's global route
------------------------------------------------------

To see whether more router passes would clean the bank (Design review,
F11), run 5's global-route database was routed again in a scratch build
folder, with the route and ECO stages of the committed scripts and the
bank's settings changed only in the two pass limits (sixteen for four),
four threads, beside top run 9. This is a trial: the bank's flow keeps four
passes, and neither the database nor its views were used.

.. code-block:: text

   route: passes 8,729, 1,530, 1,196, 44 (as run 5), then 9, 8, 8, 4 and 4 for the other eight
   route SS: setup WNS -23.7 ps, TNS -435.7 ps
   ECO: first try stopped with DRT-1231 at u_tracker.g_entry[7].waiting SI, as in run 5
   ECO retry: 1,418, 487, 454, 238, then 235 for the other twelve passes
   eco SS: setup WNS -9.0 ps, TNS -54.0 ps
   stage times: route 5,591 s, ECO 5,111 s

The route stage's first four passes repeated run 5's counts, and the later
passes took it from 44 to 4 markers in about 30 minutes. The ECO gained
little: its retry reroutes the whole bank, and the router settled at 235
markers (307 with four passes). The ECO router, not the pass limit, is what
leaves the bank's markers; that is open.

The ECO's 235 markers (its router report) were counted by kind: 205 are M1
to M3 spacing, 179 of them on M2, and 195 involve a clock net, 124 of those
against a VDD_DICT or VSS rail. Most are the gated clocks of the tracker and
request queue entries (``clknet_0_u_tracker.g_entry[N].entry_clock`` and
their leaves), between x 30 and 90 um. The route stage's 4 markers are of
another kind: M4 shorts and spacing at the pins of two SRAM macros. Why the
ECO's router cannot fit the clock nets that the route stage routed cleanly
was not found. The roots among them (``clknet_0_*``) carry the tree's
non-default rules (``CTS_NDR_*``, read from the trial's ECO database); 98 of
the bank's 698 clock nets have one.

Trial 2: the ECO with the clock trees' non-default rules cleared
----------------------------------------------------------------

The ECO stage ran again on trial 1's route database (sixteen passes, 4
markers), with one change in the scratch copy of the ECO round: just before
its detailed route, the non-default rule of every net that had one was
cleared (``setNonDefaultRule NULL``; 98 nets, the clock tree's roots). Eight
threads, 744 s.

.. code-block:: text

   ECO: repair for SS, ports, slew: 3 port buffers, 122 nets rerouted (as in trial 1)
   ECO router: 1,018, 59, 20, 5, 5, then 4 for the other ten passes; no DRT-1231
   ECO: 4 router violations (the route stage's 4, at the pins of u_key_sram1 and u_id_sram)
   eco SS: setup WNS -8.7 ps, TNS -57.8 ps; hold +3.9 ps
   Clock eco SS: 4779 registers, insertion 261.9 ps (min 234.1, max 359.5), skew 125.4 ps

With the rules cleared, the ECO's router added no marker to the route
stage's, where with them it settled at 235, and it did not stop on
DRT-1231. The clock nets then route at the LEF's spacing, which is also what
sign-off holds them to. Neither change is in the bank's flow yet: both need a
rebuild of the bank and then of the top, which this session had no time for.

Run 6: the closure changes
--------------------------

``make bank-views bank-image`` at commit cf15c71 (the bank flow) on eight
threads for every layout stage, with the changes of Design review F14 to F16
and C1 to C3.
The settings were edited once more while the global route stage ran (its
margins, C1 and C2), and that stage was restarted; the stages before it do not
read those settings, and their recorded input hashes were brought up to date
by hand rather than rerun. Stage times: synthesis and floorplan to placement
4 minutes, clock tree 228 s, global route 179 s, route 605 s, ECO 315 s,
final 33 s.

The cause of run 5's late branches was found by grouping the registers'
arrivals by the clock gate above them. After the ECO of run 5 every group lay
within 235 to 276 ps at SS except two, and at the clock tree stage all of them
lay within 257 to 293 ps:

.. code-block:: text

   run 5, SS            clock tree   global route   route    (mean of the group, ps)
   ungated registers       265.7        266.8       244.6
   g_key_word[1]           291.4        293.5       372.4
   stash g_entry[5]        279.5        281.4       291.4
   clknet_leaf_6_clk: one leaf buffer at (72.3, 121.2) um drives the clock pins of four
   gates, u_stash.g_entry[5] at (84.1, 90.2) and g_key_word[1] at (34.6, 126.6) among them
   routed: 79.7 ps of wire delay and 267 ps of slew at g_key_word[1]'s gate

The tree builder's log shows why: ``Macro sinks will be clustered in groups
of up to 4 and with maximum cluster diameter of 168.0 um`` for the 44 gate
sinks of the root net. Run 6 clusters them four within 20 um (15 clusters
for 11).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 5
     - Run 6
   * - Register spread after the ECO
     - 126.7 ps (235.1 to 361.7)
     - 45.1 ps (237.8 to 282.9)
   * - Setup at global route, route stage, sign-off
     - +0.1, -23.8, -9.0 ps
     - +20.1, +11.6, +11.6 ps
   * - Hold at sign-off (FF)
     - +5.1 ps
     - +6.7 ps
   * - Port skew at sign-off
     - 98.7 ps (limit 45.5)
     - 20.3 ps
   * - Clock slew at sign-off
     - not recorded
     - 45.6 ps
   * - Router markers, route and ECO
     - 44, 307
     - 1, 1
   * - Sign-off routing markers, shorts, DRC
     - 42, 6, 1
     - 1, 0, 0
   * - Macro lead on the registers
     - 64 to 76 ps
     - 44 to 56 ps
   * - IR drop inside the bank
     - 0.32%
     - 0.33% (over the build pass)

Whole sign-off (``signoff run signoff/dict_bank.toml``, four jobs): SIGNOFF
FAIL, 20 checks passing. Slack, clocks, LVS and DRC passed and their pending
rows are to go. The lock failed, as the locked limits had gained the outline
goal, and the run record's setup figure was run 5's; both are mended in the
repository. Two items stayed open:

.. code-block:: text

   OPEN routing  rules/Metal_Spacing/M4: 1, inst:u_id_sram.u_macro and u_key_sram3.read_data[0] at 93.074 95.304 um
   OPEN electrical  slew/func/SS: 9 pins over; worst _14532_/A2 0.4555 ns (at most 0.32), _17388_/A 0.3391 ns

The marker is not the router's doing. K3 stands on the ID macro with no gap,
and K3's lowest pin (``rd_out[0]``, 48 nm above its edge) lies within M4
spacing of the ID macro's obstruction. Routing that net again twice, with
everything else in place, gave the same marker each time. The ID macro now
stands 2.16 um lower.

The slew pins sit on two nets. ``net3000`` is a BUFx2 from placement that
drives 40 fF of wire to five gates up to 53 um apart. The ECO's one round had
found 5 slew misses with the route stage's parasitics and mended them, so
this net came out of its own rerouting. The round now repeats on each new
extraction while anything is missed (three times at most).

Both fixes need the bank rebuilt from its floorplan (run 7), and the top
again from its clock tree.

Run 7: the macro gap and repeated ECO rounds
--------------------------------------------

``make bank-views bank-image`` at commit ad6bedd, eight threads, from the
floorplan (the ID macro 2.16 um below K3). The route stage ended with no
marker, and sign-off's routing check on its database alone (a copy of the
configuration pointed at ``route.odb``, ``--only routing``) passed with none:
the gap removed run 6's marker at K3's ``rd_out[0]``. Global route read
+24.1 ps, the route stage +9.0 ps of setup and -19.4 ps of hold at SS.

The ECO ran its round three times. The first repaired hold and 4 slew misses
and rerouted 256 nets; the second found 3 slew misses and rerouted 3 nets;
the third found the same misses and changed nothing:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 3 slew violations.
   final |  +0.0% |  0 |  0 |  3 |  0      (resized, buffers, nets repaired, remaining)
   ECO: 0 nets rerouted

The whole sign-off run then failed on what the ECO had left:

.. code-block:: text

   OPEN routing   rules/Corner_Spacing/M2: 223, M3: 1456, M4: 468
   OPEN drc       rule/M2.S.6: 109, rule/M3.S.6: 564 (corner-to-corner spacing, 20 nm)
   OPEN lvs       gds/wires: 7 wires, vias or pins of the database are missing from the GDS (M2)
   OPEN electrical  slew/func/SS: 8 pins over; worst _14560_/A2 0.559 ns, place2964/A 0.5565 ns
   setup +9.6 ps, hold +6.4 ps at FF, clocks and port skew pass

The router's own report after each ECO pass read no violation, so the
corner spacing markers come from the ECO's reroutes, which run 6's single
round (25 nets) did not show. The seven missing wires are M2 end segments of
3 to 9 nm with no extension, after a via, on seven nets; KLayout joins such an
end into the path before it when it streams the DEF, with a warning, and the
segment is lost. The slew misses are nets that cross from compare channel A to
channel B (``chain_key[34]``, an INVx2 driving 45 fF, and ``net4166``, a
BUFx16f driving 45 fF): with M4 blocked over the macro row they route around
it, and the detailed route made them slower than global route had estimated.

The ECO now runs one round again, and after it reroutes every net whose DEF
route ends in such a short segment (nine on run 7's database), inside an
incremental global route; the final stage fails if one is left. The first
attempt at that reroute, in the final stage without the incremental global
route, stopped in the router's setup with no message, twice. Run 8 repeats
the ECO from run 7's route database.

Run 8: one ECO round and the stub reroute
-----------------------------------------

``make bank-views bank-image`` at commit e2f8c3f, eight threads, from run 7's
route database (the ECO and later stages only). The ECO's one round repaired
hold and 4 slew misses and rerouted 256 nets with no router marker; the stub
check then found ten nets and routed them again, after which none was left.
The fill step after that reroute placed nothing, and sign-off's LVS reported
5,888 n-wells without a tap; with a detailed placement ahead of the fill step
(commit 37ff25c) the stage was run again and placed the fill, and the bank's
Liberty, latency and LEF views came out byte for byte the same as before, so
the top's run against them was not redone. Stage times: ECO 571 s, final
51 s.

Whole sign-off on the database with fill (four jobs): 22 checks passing;
slack, clocks, routing, LVS and DRC pass, and their pending rows are removed.
The run record's setup and hold figures were renewed with ``signoff run
--record --only slack``. Only ``electrical`` stays open:

.. code-block:: text

   OPEN electrical  slew/func/SS: 9 pins over; worst _14560_/A2 0.5596 ns (at most 0.32), place2964/A 0.5571 ns

==========================  ==============  ==============
Figure (SS unless named)    Run 6           Run 8
==========================  ==============  ==============
Setup at sign-off           +11.6 ps        +9.6 ps
Hold at sign-off (FF)       +6.7 ps         +6.4 ps
Register spread             45.1 ps         60.8 ps
Port skew                   20.3 ps         34.4 ps
Clock slew                  45.6 ps         44.4 ps
Routing markers, DRC, LVS   1, 0, pass      0, 0, pass
IR drop inside the bank     0.33%           0.35%
Slew pins over 320 ps       9 (455 ps)      9 (560 ps)
Cells (final)               17,027          17,036
==========================  ==============  ==============

The slew misses are the nets of run 7 that cross from compare channel A to
channel B round the macro row (``chain_key[34]`` and ``net4166``); the
attempts on them are listed in signoff/pending.

Trials on run 8's route database: buffers on detoured nets
----------------------------------------------------------

The ECO was run by hand twice in scratch builds from run 8's route database
and parasitics, eight threads, with the flow's own scripts (Design review, F23
and F24): the first trial without the midway port buffer and without moving
a midpoint that falls on a macro, the second at commit ba62690's scripts. The
round found, with the routed parasitics, five nets with a load pin over
288 ps and put a BUFx8 on each (the second trial's log):

.. code-block:: text

   ECO: net _00718_ (_14297_/A, _15687_/B, chain_key[26]$_DFF_P_/SI) buffered at (57.2, 94.3) um for 3 of 3 loads
   ECO: net chain_key[34] (_14560_/A2, _14842_/A2, _14983_/A2, _15121_/A2, _15260_/A2, place2964/A) buffered at (55.4, 94.3) um for 2 of 6 loads
   ECO: net net4213 (_14580_/A2, place2951/A) buffered at (55.4, 94.3) um for 2 of 3 loads
   ECO: net net4166 (_14810_/A2, _14949_/A2, _15089_/A2, _15226_/A2) buffered at (55.4, 94.3) um for 4 of 4 loads
   ECO: net chain_key[12] (_14891_/A2, _15031_/A2, _15170_/A2, _15308_/A2) buffered at (55.4, 94.3) um for 4 of 5 loads
   ECO: 264 nets rerouted
   ECO: 0 router violations

In the routed run 8, ``net4213`` ran from (33, 148) down the channel to
y = 94 um, along the foot of K1 and K2 and up to (73, 155): about 150 um of
M2 and M3 for two loads 40 um from the driver. The buffers stand at the foot
of K1 and K2, midway across them.

The first trial's final database came out without the router's patches (3
against 31,393 in the route database), and sign-off's routing and DRC checks
failed on min-area and enclosure markers. That trial's ECO ended with exit
status 1 in a build folder that another trial shared; the cause was not found.
A second trial, from copies of the route database and parasitics in a folder
of its own, ended with status 0 and 31,470 patches. On the first trial's
database, sign-off's electrical, slack, clocks, LVS, placement and grid
checks passed (``signoff run --only``, own output folder): no pin over the
slew limit, setup +9.2 ps at SS, hold +6.45 ps at FF. On the second, the
flow's extraction read setup +9.2 ps, hold +6.4 ps at FF and no slew or
capacitance miss; sign-off did not run on it.

Run 9: the release run
----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 1c13b3c, eight threads for every layout stage. Synthesis gave 14,692
cells, as in run 7. Stage times: floorplan 13 s, grid 39 s, global placement
154 s, placement 46 s, clock tree 250 s, global route 1,131 s (run 7: 368 s;
two ECO trials of the top ran beside it), route 565 s.

The first try stopped in the ECO. Its round put five detour buffers (the
nets of the trials, renumbered where the route differs from run 8's) and
rerouted 42 nets with no router marker; the stub check then routed seven
nets again, and ``net3673`` (56 scan enable pins of the request queue) kept
an M2 end under 10 DEF units through the second reroute, which failed the
stage. With commit 07b4873 the bank's GDS is streamed by the top's script,
which keeps such an end, and the ECO and final stage list the net instead of
failing. That commit was pulled into the same checkout and ``make signoff``
run again: the stages up to the route stage, whose inputs had not changed,
were kept, and the ECO and every later stage at both levels ran at 07b4873.

Run 10: the closing ECO on run 9
--------------------------------

``make`` at commit f997bd5 in run 9's build folder, eight threads: every stage
up to the ECO had unchanged inputs and was kept from run 9, and the new
closing ECO stage (``close``, Design review F28) ran on run 9's ECO database
and extraction, followed by the final stage, the GDS and the views. Stage
times: closing ECO 447 s, final 60 s.

The stage's five corner sessions (SS, TT and FF in ``func``, TT and FF in
``scan_shift``), timed as sign-off times them, found one endpoint under the
4 ps hold target. Its report (``close.hold_buffers.txt``):

.. code-block:: text

   endpoint                          hold   need   setup buffers  gain   cost
   saved_key_words[5]$_DFF_P_/SI    -2.21   6.21  150.00    2    16.52  47.84

The setup column is the list's floor (150 ps): the endpoint has no setup path
under it at sign-off. Three nets were routed again, and the router left no
marker. The stage's own timing of its result, one session a corner and mode
(``close.signoff_slacks.txt``):

.. code-block:: text

   FF func hold worst 5.91 ps        FF scan_shift hold worst 4.96 ps
   TT func hold worst 13.36 ps       TT scan_shift hold worst 14.31 ps
   SS func hold worst 22.43 ps       SS func setup worst 15.76 ps

A repeat of the stage in a scratch folder from copies of run 9's ECO database
and extraction, at the same thread count, gave a closing database with the
same SHA-1; the bank's Liberty views, LEF and netlist rebuilt from it matched
byte for byte (the SPEF files differ in their header's date only).

Run 11: the clean-checkout run
------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 12"`` in a fresh clone of commit
d8cab53 with an empty build folder, eight threads for every layout stage (the
stages' own setting; ``THREADS`` was not given on the command line, since a
command-line value overrides it: a first start with ``THREADS=4`` was stopped
after the placement stage, whose database then differed from run 10's).
Stage times: floorplan 22 s, grid 62 s, global placement 222 s, placement
56 s, clock tree 333 s, global route 548 s, route 698 s, ECO 702 s, closing
ECO 84 s, final 69 s.

Synthesis, the floorplan, the grid, global placement and placement gave
databases byte for byte equal to run 10's. The clock tree stage did not: with
the same inputs and thread count, its detailed placement mirrored 5,545 cells
where run 10's mirrored 5,543, and every later stage parted from run 10's
from there. Runs at a fixed thread count therefore do not always repeat
exactly on this machine (this run's clock tree ran beside a CI run; what
shared the cores with run 9's, whose database run 10 kept, is not recorded).

The ECO put buffers at three scan ports and five detour buffers (the nets of
the earlier trials), 126 hold buffers, and routed 264 nets again with no
router marker; the wire end check routed ten nets again once and left none.
The closing ECO's corner sessions found nothing under its targets, so the
stage saved the ECO's database unchanged. Its timing, one session a corner
and mode:

.. code-block:: text

   FF func hold worst 6.43 ps        FF scan_shift hold worst 5.54 ps
   TT func hold worst 13.93 ps       TT scan_shift hold worst 15.30 ps
   SS func hold worst 23.57 ps       SS func setup worst 9.20 ps

At the final stage, SS: 4,779 registers, insertion 266.6 ps (242.3 to
302.7), the SRAMs' clocks 44.8 to 59.1 ps ahead of the registers; no net
keeps a wire end under 10 DEF units. 17,040 cells, 10,222 um2 (53%).

Run 12: the uninterrupted clean-checkout run
--------------------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 12" HANDOFF_BANK_RUN="bank
route run 12" HANDOFF_TOP_RUN="top run 14"`` in a fresh clone of commit
9b495d8 with an empty build folder, started once and not stopped, eight
threads for every layout stage. The bank's stage scripts are those of run 11
but for the closing ECO's setup margin (6 ps, Design review F30).
Stage times: floorplan 21 s, grid 56 s, global placement 217 s, placement
59 s, clock tree 323 s, global route 1,524 s, route 754 s, ECO 1,012 s,
closing ECO 413 s, final 69 s. A CI run and a trial of the clock tree stage
(below) shared the cores during the clock tree and global route stages; the
global router took 25 extra iterations where run 11's took none.

Synthesis and every stage up to placement gave databases byte for byte equal
to run 11's. The clock tree stage did not again: its ``optimize_mirroring``
mirrored 5,543 cells where run 11's mirrored 5,545, and every log line before
it is equal. A trial ran the same stage on the same placement database with
a save just ahead of that command; there it mirrored 5,545, and the command
run on the saved database in four fresh sessions (one and eight threads)
mirrored 5,543 with the same orientations each time (Design review F33). This
run's clock tree then followed run 10's figures: global route +23.4 ps setup,
route +15.2 ps, as in runs 9 and 10.

The ECO put buffers at two scan ports and five detour buffers, 14 hold
buffers, and routed 42 nets again with no router marker; one net
(``net3673``) keeps an M2 wire end under 10 DEF units after two reroutes, and
sign-off's LVS passes with it. The closing ECO's corner sessions found one
hold miss, ``saved_key_words[5]`` scan input at FF (-2.2 ps, as in run 10),
and put two delay buffers ahead of it; setup was +15.8 ps, over the 6 ps
margin, so no cell was swapped. Its timing of the result, one session a
corner and mode:

.. code-block:: text

   FF func hold worst 5.91 ps        FF scan_shift hold worst 4.96 ps
   TT func hold worst 13.36 ps       TT scan_shift hold worst 14.31 ps
   SS func hold worst 22.43 ps       SS func setup worst 15.76 ps

At the final stage, SS: 4,779 registers, insertion 264.3 ps (239.0 to
303.7), the SRAMs' clocks 46.0 to 59.7 ps ahead of the registers; at FF,
insertion 156.0 ps (137.5 to 187.5). 17,072 cells, 10,226 um2 (53%), SLVT
6.8%.

Run 13: the release build
-------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 12" RELEASE=1.1
HANDOFF_BANK_RUN="bank route run 13" HANDOFF_TOP_RUN="top run 15"`` in a
fresh clone of commit 086e37d with an empty build folder, started once at
17:40 UTC and not stopped. Every layout stage ran at eight threads, the
bank views at four. The bank's flow differs from run 12 in three ways: the
placement and clock tree stages mirror their cells in a session of their own
(Design review F33), the trunk to the macro row has its own feed buffer with
BUFx12f macro leaves (F35), and the GDS carries no time stamps (F34). Stage
times: floorplan 13 s, grid 32 s, global placement 170 s, placement 44 s,
clock tree 218 s, global route 300 s, route 449 s, ECO 435 s, closing ECO
254 s, final 39 s, 33 minutes in all against 75 in run 12.

Synthesis and every stage up to global placement gave the databases of run
12 byte for byte. Placement mirrored 5,031 cells in its own session (run
12: 5,033 inside the stage), and the clock tree stage 5,544. The macro
branch hangs on ``clknet_0_clk`` through the feed buffer, with the SRAMs 58
to 67 ps ahead of the registers at SS after the tree. The global router
needed no extra iterations, and the stage took 5 minutes where run 12's
took 25.

The ECO put buffers at three scan ports and on six nets at the macro row's
free end, and routed 128 nets again with no router marker. The wire end
check routed ten nets again and left none (run 12 kept one). The closing
ECO's corner sessions read setup +3.6 ps at SS and swapped nine cells to a
faster flavor, which took setup to +17.8 ps; no hold miss was under its 4 ps
target. Its timing of the result, one session a corner and mode:

.. code-block:: text

   SS func setup worst 17.82 ps      SS func hold worst 20.24 ps
   TT func hold worst 12.60 ps       TT scan_shift hold worst 12.60 ps
   FF func hold worst 4.73 ps        FF scan_shift hold worst 4.73 ps

The register clock tree at the final stage, against run 12:

=================================  ===============  ===============
Final stage                        Run 12           Run 13
=================================  ===============  ===============
Register insertion at SS           264.3 ps         257.0 ps
Register spread at SS              64.7 ps          45.1 ps
Register spread at FF              50.0 ps          34.5 ps
SRAM clock lead at SS              46.0 to 59.7 ps  51.3 to 65.1 ps
SRAM clock lead at FF              not recorded     18.3 to 30.9 ps
Sign-off port skew                 37.1 ps          29.0 ps
Sign-off clock slew (TT)           49.0 ps         47.8 ps
=================================  ===============  ===============

16,986 cells, 10,220 um2 (53%), SLVT 6.8%. Sign-off gave SIGNOFF PASS with 28
checks (runs/dict_bank_signoff.rst). A second build of the same commit gave
every bank stage's database, the views and the GDS byte for byte
(runs/repeatability.rst).

Run 14: the release build of commit 4161f76
-------------------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 12" RELEASE=1.1
HANDOFF_BANK_RUN="bank route run 14" HANDOFF_TOP_RUN="top run 17"`` in a
fresh clone of commit 4161f76 with an empty build folder, started once at
23:04 UTC and not stopped. Every layout stage ran at eight threads, the
bank views at four, and every stage session in the fixed environment of
Design review F36. No input of the bank's flow differs from run 13, and
every bank database, view and the GDS came out byte for byte as in run 13
(cts.odb 4920e740..., final.odb 139a57a8..., runs/repeatability.rst), so
run 13's rows, figures and tree table stand for this run. Stage times:
floorplan 14 s, grid 37 s, global placement 147 s, placement 62 s, clock
tree 285 s, global route 415 s, route 722 s, ECO 558 s, closing ECO 348 s,
final 48 s (two builds and CI ran side by side, against one pair in run 13).

Run 15: the bank of release 1.2
-------------------------------

``make -j3 bank-views`` at commit 6742d1f on a new machine with an empty
build folder, started at 15:31 UTC and not stopped, then ``make -j3 handoff
RELEASE=1.2 HANDOFF_BANK_RUN="bank route run 15" HANDOFF_TOP_RUN="top run
18"`` at commit 3bd72ec, which found every bank file up to date. No input of
the bank's flow differs between 4161f76 and 3bd72ec (the changes are in the
top's RTL and settings). ``scripts/stage_hashes.sh`` gave all 31 bank files
byte for byte as in run 14 (runs/repeatability.rst), so run 13's rows,
figures and tree table stand for this run. Stage times: floorplan 16 s, grid
45 s, global placement 189 s, placement 73 s, clock tree 290 s, global route
512 s, route 634 s, ECO 674 s, closing ECO 347 s, final 51 s, 47 minutes in
all.

Sign-off of the same database with the bench of commit 906df8d
(``signoff run signoff/dict_bank.toml --record -j 5``): SIGNOFF PASS with 28
checks, setup +17.8 ps at SS and hold +4.7 ps at FF as in run 14; mutants 30
of 30 and 19 of 20 (the survivor is ``dict_bank.sv:369``, the clear's idle
term, as before), coverage 100% of lines and branches, gate-level runs 22 of
22.

Run 16: the bank of release 1.3
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
b7b5d62 with an empty build folder, started at 08:11 UTC beside a second
build of a variant (runs/repeatability.rst, builds F and G). The bank's
stage sessions and, from this commit on, its view sessions run with the
system's default PATH. ``scripts/stage_hashes.sh`` gave all 31 bank files
byte for byte as in runs 13 to 15, so run 13's rows, figures and tree table
stand for this run. Stage times, with the other build beside it: floorplan
22 s, grid 55 s, global placement 251 s, placement 98 s, clock tree 514 s,
global route 681 s, route 1,178 s, ECO 1,231 s, closing ECO 718 s, final
99 s. The closing ECO left no router marker, so the final stage's marker
reroute did not act. Sign-off is in runs/dict_bank_signoff.rst.
