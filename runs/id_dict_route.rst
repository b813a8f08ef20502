Top level: clock tree and global route
=======================================

These runs took ``id_dict`` from synthesis through the clock tree to global
route, from the working tree after c6a1d3e, with the banks as the bank flow's
placed abstract (``dict_bank`` views written from the placed bank). The clock
port now enters the middle of the south edge, between the two stream lanes,
instead of the west edge. Synthesis gave 24,462 cells, and placement met setup
within a fraction of a ps (-0.6 ps at SS, 6.1% SLVT), against -10.2 ps in the
earlier trial, since the bank clamps now close on the registered isolation
hold.

Why the trial needed 5,443 hold buffers
---------------------------------------

Every hold buffer of the trial's clock-tree database was traced forward to the
pins that it feeds:

==========================================  ==============  ==============
Hold buffers feeding                        Trial           This tree
==========================================  ==============  ==============
Bank inputs                                 2,056 (+492)    241
Scan inputs (SI) alone                      995             191
Register file inputs, alone or shared       1,280           0
Flop D pins                                 589             457
Other                                       31              9
Total                                       5,443           898
==========================================  ==============  ==============

The three causes were these.

1. Bank clock pins late. Each bank pin had one buffer fed straight from the
   west clock port, up to 480 um away, and the placed view gives the pin 590 fF
   (its unbuffered clock net). The pins arrived up to 85 ps after the top's
   launching registers at FF, while the placed view's arcs carry no internal
   latency (``min_clock_tree_path`` is 0), so every bank input missed hold:

   .. code-block:: text

      0.0  309.3 ^ u_bank0/clk (dict_bank)        capture
      276.7 ^ g_bank[0].u_bank_port.req_key[52]$_DFF_P_/CLK   launch

2. Scan shift steps between clock branches. The chains were ordered by place
   before the tree was built, so consecutive flops often sat on different
   leaves, and a QN-to-SI step has only clock-to-output (about 30 ps at FF) to
   cover the skew.

3. Register file hold. The fakeregfile inputs need 50 ps of hold (55 ps with
   the 10% derate), and with their clock pins on an ordinary leaf every input
   needed about 40 ps of buffers.

Fixes
-----

The tree is now built in ``flow/id_dict/cts.tcl`` in these steps:

* The bank and register file clock pins come off the port net, and the tree
  builder sees only the registers and clock gates.
* The banks get a trunk of their own (a root buffer at the port, a branch
  buffer between each pair of banks, a driver under each pin). Delay buffers
  then go in front of whichever root is early until the banks' registers (pin
  plus the latency that the view's arcs carry) and the top's registers meet
  within 10 ps at SS. With the placed view that latency is 0, and nine
  BUFx4 pads went in front of the register tree, because the 590 fF pin makes
  the bank pins themselves slow (505 ps at SS).
* Each register file gets its own BUFx12, fed from the tree path above its
  nearest leaf, at the first buffer that reaches 80 ps ahead of the registers'
  mean at SS. Hanging the macros directly on leaves (run 1) cost 8 leaves their
  slew (up to 111 ps), since each macro clock pin is 25 fF.
* After the tree, both top chains are stitched again with the same rule,
  which now groups flops by leaf net: 2,389 and 2,390 flops in 249 and 252
  leaf groups.

From the clock-tree stage's report:

.. code-block:: text

   Clock cts SS: 4779 registers, insertion 528.9 ps (479.0 to 560.6), spread 81.6 ps
   Clock cts SS: bank clock pins 503.7 ps, 25.2 ps ahead of the registers
   Clock cts SS: register file clock pins 474.7 ps, 54.2 ps ahead of the registers
   Clock cts FF: 4779 registers, insertion 308.7 ps (278.5 to 333.5), spread 55.1 ps
   Clock cts FF: bank clock pins 327.0 ps, -18.4 ps ahead of the registers
   Clock cts: register clock pin slew up to 41.7 ps

The slew is the worst of SS and FF, so it bounds the typical corner's too.
The 241 bank hold buffers come from the FF corner, where the bank pins end
18 ps behind the registers, because the balance is made at SS and the placed
view's 590 fF pin load scales differently from the tree.

Runs
----

Setup is at SS, hold at FF, both with placement or global-route parasitics.

======================  ==========  ===========  ==========  ==============  =====  =======  ================
Stage                   WNS (ps)    TNS (ps)     Hold (ps)   Overflow        DRC    Cells    Area (um2)
======================  ==========  ===========  ==========  ==============  =====  =======  ================
Trial clock tree        -34.4       -2,821       n/a         n/a             n/a    33,032   86,406 (79%)
Global place            -134.6      -77,472      n/a         n/a             n/a    n/a      n/a
Detailed place          -0.6        -0.6         -7.3        n/a             n/a    26,859   85,864 (79%)
Clock tree, run 1       -14.2       -14.2        n/a         n/a             n/a    30,312   86,210 (79%)
Clock tree, run 3       -28.1       -29.7        +6.2        n/a             n/a    28,721   86,096 (79%)
Global route, run 1     -147.7      -63,694      n/a         0 (after 40)    n/a    30,312   86,210 (79%)
Global route, run 3     -118.6      -30,705      n/a         0 (after 37)    n/a    28,721   86,096 (79%)
Repaired, run 3         -1,577.7    -226,790     -314.0      0               n/a    35,689   86,616 (79%)
======================  ==========  ===========  ==========  ==============  =====  =======  ================

Run 1 hung the register files on leaves; run 3 is the tree described above.
Run 2 was stopped during its build, because its rule for the register file
taps picked buffers up to 220 um away. Global route needed 37 to 40 extra
iterations before its overflow cleared, about 15 minutes each time. The
global route rows are before repair, the last row after it.

Repair at global route made things far worse. After ``repair_design`` and
the incremental route, the worst slack went from -118.6 ps to -1,196 ps, and
repair then added 1,755 hold buffers and ended at -1,577.7 ps (-1,094.8 ps
even at FF). The worst path shows why:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        5  114.5  398.8  116.5  838.0 ^ place8924/Y (BUFx2_ASAP7_75t_L)
        1    0.8  113.8 1723.4 2561.4 ^ _24412_/Y (AO221x1_ASAP7_75t_R)

The five pins of ``net8915`` lie within 14 um of each other (x 277 to 291 um,
y 33 to 36 um), yet its route carries 114.5 fF, several hundred um of wire.
Its pins sit on both sides of bank 2's key-store register file (x 281 to 289
um), one of them in the 20 um channel (x 261 to 281 um) where the two macros
of the pair face each other with about 290 pins on M4 and rows of cells
between them. The macro blocks M1 to M4, and the router, clearing the
overflow around the channel, sent the net far around it. The
congestion was not mapped before this run ended, so the channel is the likely cause, not a
proven one.

What failed or is open
----------------------

* After the tree, the only misses are ``scan_in[8]`` and ``scan_in[9]`` into
  ``u_bank3`` (-28.1 ps): the bank chains' inputs sit on the west edge, 420 um
  from bank 3, with the full 410 ps input budget. Ports for the bank chains
  beside their banks would remove the path.
* The register file channels must be relieved before detailed routing: keep
  cells out of the channel between each pair (a placement blockage), or face
  the pin edges outward. Detailed routing was not started on a database this
  far from timing.
* Before repair, the worst path at global route is the clock gate enable of
  ``u_offset_sum.u_capture_gate`` from the bank credit registers. The gate's
  clock pin is reached 180 to 280 ps before the launching registers (the tree
  balances the gated flops, not the gate), and the enable crosses the strip
  from bank 3. The scatter's high-fanout enables follow at about -110 ps.
  Repair at global route had reached -93.3 ps in its first pass.
* Not run yet: detailed route, ECO, final database, GDS, the layout picture
  of the final database and sign-off (only ``signoff run --early`` on the
  clock-tree database, which passed lock, placement, exceptions, constrained
  and sdc).
* All figures rest on the placed bank abstract, whose clock pin carries
  590 fF and whose arcs carry no clock latency. They are estimates until the
  top is rebuilt from the clock tree with the routed bank's views.

Register file channel: two follow-up runs
-----------------------------------------

Both runs rebuilt the top from the floorplan through the clock tree against
bank views written from the bank's global-route database (clock latency in
the arcs, 168 ps at SS), with the bucket buffers clocked about 51 ps ahead of
the registers, and stopped after global routing. Working tree after d5a1610.

A soft placement blockage over each pair's channel kept cells out, but the
pins still faced each other under the bank's request pins, and global
routing got worse: 41 extra iterations, then setup -2,941.7 ps at SS before
any repair, with nets of two to five pins carrying 100 fF or more. Turning
each pair's pin edges away from each other (west macro R0, east macro MY),
with no blockage, cleared the overflow in the same number of iterations and
left a normal logic path as the worst:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        856602   145526      16.99%          0
   M3       1049346   132313      12.61%          0
   M4        812355   131972      16.25%          0
   grt_probe SS: setup WNS -111.3 ps, TNS -60934.5 ps
   Startpoint: g_lane[1].u_id_hash.out_bank[1]   Endpoint: u_stream_in.spare_data[27]

==============================  ==========  =============  ==========
Floorplan of each pair          Cells       WNS at SS      Clock tree
==============================  ==========  =============  ==========
Facing, blockage in channel     28,979      -2,941.7 ps    -18.9 ps
Facing away, no blockage        28,716      -111.3 ps      -19.1 ps
==============================  ==========  =============  ==========

The floorplan keeps the outward pair. Repair at global route, detailed
routing, the GDS and sign-off of the top were not run in this session. The
clock tree reaches the register pins with at most 57.6 ps of slew (the
worst of SS and FF).

Run 4: rebuilt against the routed bank, routed to GDS
-----------------------------------------------------

The top was rebuilt from synthesis against the hand-off views of the routed
bank (bank run 2, build/dict_bank/final), working tree after ef09dfb plus
the route-stage fixes below, four threads. Synthesis to placement repeated
the earlier figures. Stage times: clock tree 395 s, global route with repair
2,920 s, detailed route 3,031 s, final 137 s.

.. code-block:: text

   Clock cts SS: 4779 registers, insertion 337.7 ps (282.0 to 374.8), spread 92.7 ps
   Clock cts SS: bank clock pins 225.7 ps, 112.0 ps ahead of the registers
   Clock cts: bank view latency 88.7 ps at SS
   cts SS: setup WNS 0.3 ps, TNS 0.0 ps
   grt_initial SS: setup WNS -1876.7 ps, TNS -532685.0 ps
   grt SS: setup WNS -78.1 ps, TNS -16843.1 ps
   Route: 13413 router violations
   final SS: setup WNS -106.6 ps, TNS -47857.6 ps
   Clock final SS: 4779 registers, insertion 349.5 ps (281.9 to 435.6), spread 153.7 ps
   Clock final SS: bank clock pins 255.6 ps, 93.9 ps ahead of the registers

Before repair, the worst path at global route started at a bank port's
``result_tag[9]`` register whose output net carried 117 fF and a 1,108 ps
slew; repair_design buffered it. Repair left hold at -22.5 ps (RSZ-0064),
and the final database misses hold by 20.1 ps at FF, into ``m_axis_tdata``
and one bank input. The clock spread at the registers grew from 92.7 ps after
the tree to 153.7 ps on the routed wires.

The first three detailed-route attempts stopped at once:

* DRT-0510: ``-top_routing_layer`` is no longer accepted; the layers come
  from ``set_routing_layers`` alone.
* DRT-0073, no access point for the four bank clock pins. The bank's pins
  lie on its own M5 tracks, and the floorplan puts the banks 0.024 to
  0.030 um off the top's M5 tracks (bank x positions are not multiples of
  0.048 um).
* DRT-0255, no path to the register files' pins and clock: their M4 pins
  lie 0.018 um off the top's M4 tracks.

The route stage now moves each bank east and each register file down by less
than one pitch onto the tracks before the router runs (``snap_macros`` in
flow/id_dict/route.tcl). The floorplan should place them on the tracks in the
first place; that change was not made here, since it would restart the top
from its floorplan.

The router's first pass (``-droute_end_iter 0``, the top's setting) left
13,413 markers. The ECO stage was not run: the final stage took a copy of
the routed database as its input, as for the bank's second run. The GDS
merges the bank's GDS of bank run 3 (runs/dict_bank_route.rst). The layout
picture is runs/id_dict_final.png.

Run 5: corrected bank views, tracks in the floorplan, balance to the bank registers
-----------------------------------------------------------------------------------

The top was rebuilt from its floorplan (synthesis of run 4 kept) at commit
e702a5a, eight threads, against the hand-off views of bank route run 3,
written again by the corrected view script (Design review, F4). Stage times:
floorplan 22 s, grid 30 s, global placement 180 s, placement 179 s, clock
tree 432 s.

The floorplan now places the banks every 120.816 um and the register files
on the 0.048 um grid:

.. code-block:: text

   Floorplan: banks every 120.816 um, channels 9.954 um

The bank trunk was balanced to the bank's register latency from its views
(240.7 ps at SS). Six delay buffers went in front of the register tree:

.. code-block:: text

   Clock balance 0: registers 310.1 ps, bank registers 486.0 ps
   Clock balance 6: registers 447.6 ps, bank registers 445.2 ps
   Clock cts SS: 4779 registers, insertion 463.1 ps (405.3 to 497.8), spread 92.4 ps
   Clock cts SS: bank clock pins 203.7 ps, 259.4 ps ahead of the registers
   Clock cts SS: bank registers 444.4 ps (240.7 ps behind the pin), -18.7 ps after the registers
   Clock cts FF: bank registers 274.1 ps (145.4 ps behind the pin), 3.5 ps after the registers
   cts SS: setup WNS -70.3 ps, TNS -143.9 ps
   cts FF: setup WNS 73.8 ps, TNS 0.0 ps

Hold after the tree is +9.2 ps. In run 4 the bank registers were 149.7 ps
late against the top's (flat, with sign-off's parasitics); here the views
put them within 19 ps at SS and 4 ps at FF.

The two setup misses after the tree run from ``scan_in[8]`` and
``scan_in[9]`` on the west edge, through five buffers over about 420 um, to
bank 3's ``scan_in`` pins, where the corrected view asks for 130.5 ps of setup
(the bank's ``scan_in[0]`` has no port buffer, and its first chain flop lies
far from the pin). In function mode sign-off holds ``scan_en`` low, but the
bank's view has the arc whatever the mode, so the top is timed on it.

Global route of run 5 stopped on congestion after its repair. It ran 3 h
48 min, most of it in repair_timing's last-gasp phase (a backtrace of the
running process showed ``repairSetup_LastGasp``):

.. code-block:: text

   grt_initial SS: setup WNS -1731.8 ps, TNS -355297.6 ps
   repair_timing setup, start:  -1730.4 ps at m_axis_tdata[78], 1,860 endpoints
   repair_timing setup, final:  -211.6 ps at u_result_merge...entry_low_id[12]/SI, 74 endpoints
   repair_timing hold, start:   -259.9 ps at u_bank3/req_key[34], 384 endpoints
   repair_timing hold, final:   -114.1 ps at u_bank2/req_valid, 101 hold buffers
   [ERROR GRT-0116] Global routing finished with congestion.

No global-route database was saved, so the route stage did not start. Run 4,
against the uncorrected views, started its setup repair at -578.7 ps and
ended at -74.0 ps. After the tree, run 5 had held hold at +9.2 ps; the hold
misses of -260 ps into the bank request pins appeared only with the global
routes' parasitics, which points at the bank trunk (one 300 um stage from
the port to the centre buffer, and 240 um from there to the branches) or at
the bank views' request-pin hold arcs. Neither was examined further in this
session. Global-route repair should also skip the last gasp
(``-skip_last_gasp``).

Run 5's global route examined
-----------------------------

Run 5's clock-tree database was routed again globally in a scratch session
with the same settings, and timed on the global routes before any repair.
The bank trunk was not the cause: the bank registers stayed within 44 ps of
the top's registers at SS and 9 ps at FF. The register tree was:

.. code-block:: text

   Clock diag_grt SS: 4779 registers, insertion 528.2 ps (437.1 to 1107.1), spread 670.0 ps
   Clock diag_grt FF: 4779 registers, insertion 318.1 ps (254.8 to 803.9), spread 549.1 ps

All the late registers hang below one branch, ``clknet_4_13_0_clk_regs``,
whose three pins lie within 48 um of each other at y = 46 to 49 um, in the
8 um band between bank 2's lower edge and its register files. Its global
route went up bank 2's 1.08 um inset on M5 to the top of the die, along the
top edge on M6 and down the other side, 311 um in all; the net carried
107.7 fF, and the next buffer took 609 ps. That band is the only horizontal
path under each bank, where every bank pin net turns, and with a quarter of
each layer held back (``set_global_routing_layer_adjustment`` 0.25) the
router found the detour cheaper. The 600 ps late registers made the
-1,731.8 ps setup paths and the hold misses, and the long repair. It was the
only clock net so detoured; one other ran 41 um over its pins' box.

Run 6 keeps run 5's design and gives global route 10% of each layer, and a
check now lists every clock net whose route spans more than 40 um beyond its
pins' box and routes it again on every signal layer.

Run 6: global route at 10% held back
------------------------------------

Run 6 was built from run 5's synthesis against the views of bank run 4
(build/dict_bank/final), from its floorplan, eight threads, at c90ef08's
flow (commit c90ef08 holds the global-route change). Stage times: floorplan
33 s, grid 43 s, global placement 296 s, placement 229 s, clock tree 444 s,
global route with repair 1,772 s, detailed route 5,053 s.

.. code-block:: text

   cts SS: setup WNS -138.6 ps, TNS -261.8 ps
   [INFO GRT-0303] Global routing runtime = 00:00:16
   grt_initial SS: setup WNS -171.8 ps, TNS -12927.2 ps
   repair_timing setup, final: -164.3 ps at u_bank3/scan_in[0], 6 endpoints
   repair_timing hold: -12.5 ps to +8.0 ps, 119 hold buffers
   Clock grt SS: 4779 registers, insertion 480.2 ps (419.6 to 515.8), spread 96.2 ps
   route SS: setup WNS -150.8 ps, TNS -3558.0 ps
   Clock route SS: 4779 registers, insertion 453.4 ps (398.9 to 495.3), spread 96.4 ps

Global route took 16 s with three extra iterations (run 5: 28 minutes and
62), no clock net was detoured, and overflow was zero. Every setup miss left
after its repair runs from ``scan_in[9:2]`` to the bank scan inputs, as in
run 5 after the tree. The router's four passes left 12,901, 2,492, 1,797 and
82 markers. The bank registers stay within 11 ps of the top's on the routed
wires at both corners.

Run 7: bank scan inputs gated, register file straps
---------------------------------------------------

Run 7 was built at 687c93e from a new synthesis (the bank scan inputs ANDed
with ``scan_en``; 24,774 cells) against the views of bank run 4, with the
register file M5 straps of the grid change, eight threads. Stage times:
floorplan 21 s, grid 36 s, global placement 207 s, placement 203 s, clock
tree 412 s, global route with repair 2,169 s, detailed route 6,430 s.

.. code-block:: text

   cts SS: setup WNS +0.1 ps, hold +9.0 ps, 28,800 cells, area 86,118 um2
   Clock cts SS: tree spread 114.4 ps
   grt: clock nets routed again on every signal layer: clk_bank_trunk, clknet_1_1_0
   grt repair: setup +0.12 ps, hold +8.06 ps
   grt SS, after the last incremental route: setup WNS -82.9 ps, TNS -1.81 ns
   Clock grt SS: spread 139.4 ps; register clock slew up to 94.5 ps
   route SS: setup WNS -59.5 ps, TNS -1.03 ns
   Clock route SS: spread 134.2 ps

Gating the bank scan inputs took the ``scan_in[9:2]`` setup misses of run 6
away: the tree stage met setup. Global routing itself took about four
minutes at a usage of 10% with no overflow, and the detour check routed the
bank trunk and one more clock net again; both look like mild false alarms
(their routes were not far round a bank), and the check was left as it is so
that the run repeats. The worst register clock slew, 94.5 ps, is on the gated
branch of ``u_offset_sum.prefix_sum``. The router's four passes left 15,106,
3,617, 3,350 and 790 markers, against run 6's 82: the register file straps
cost the router on M5.

The ECO stage started on run 7's routed database and did not finish: the
machine was replaced while it ran, and the build folder with every database
of run 7 went with it. The figures above are from the stage logs read while
the run went on; no sign-off run was made on run 7.

Run 8: rebuilt beside the bank, ECO with the clock pin split
------------------------------------------------------------

With the build folder lost, the top could not wait for the rebuilt bank's
hand-off views (bank route run 5) and still reach sign-off in time.
Run 8 was built in a separate build folder, beside the bank's route and ECO,
against views written from the rebuilt bank's global-route database (one
openroad session a corner, as for the hand-off views). Their register clock
latency is 254.4 ps at SS, 188.0 ps at TT and 151.1 ps at FF. The top's
tree is balanced to that latency, and the ECO repaired against these views
too. Sign-off times the top with the routed bank's views. So the recorded
top is not what ``make`` rebuilds: ``make`` would rebuild the top from
synthesis against the routed bank's views.

Inputs: 687c93e, with the ECO of 4234ff9 (clock pin split and router retry),
eight threads. Synthesis gave 24,774 cells, as in run 7. Stage times:
floorplan 14 s, grid 23 s, global placement 131 s, placement 133 s, clock
tree 323 s, global route with repair 1,346 s, detailed route 3,149 s, ECO
2,664 s, final 63 s.

.. code-block:: text

   cts SS: setup WNS -3.3 ps, TNS -11.8 ps; hold +4.7 ps; 28,843 cells, 86,120 um2 (79%)
   Clock cts: register clock pin slew up to 123.3 ps
   grt_initial SS: setup WNS -82.2 ps, TNS -29089.2 ps
   grt SS: setup WNS -43.7 ps, TNS -1199.5 ps; hold +8.1 ps; 29,071 cells, SLVT 8.8%
   Clock grt: register clock pin slew up to 169.2 ps
   route SS: setup WNS -51.2 ps, TNS -11249.7 ps; hold -1.7 ps
   Clock route SS: spread 110.7 ps; bank registers 19.4 ps before the top's
   Clock route: register clock pin slew up to 165.2 ps
   ECO: 2 clock pins over 80.0 ps of slew (165.2 and 89.8 ps)
   ECO: 17 port buffers, 20 buffers for slew, 27 hold buffers, 396 nets rerouted
   eco SS: setup WNS -47.9 ps, TNS -5071.4 ps; hold +1.8 ps; 29,140 cells, SLVT 9.0%
   Clock eco SS: spread 124.1 ps; register clock pin slew up to 75.0 ps

Global route ran 6 minutes with no overflow, and no clock net was routed
again. The two slow clock pins are ``u_offset_sum.prefix_sum[0][36]``, 80 um
from its leaf buffer, and ``u_stream_in.spare_data[10]``, 113 um from its
leaf buffer near the west end of the strip; the tree put both there, and
the routed stages kept them. The route stage's four passes left 15,771,
4,237, 3,864 and 1,271 markers (run 7: 790). In the ECO the router first
stopped in its first pass with DRT-1231 at the scan enable pin of
``bank_base_next[2]``, a net that the round had not touched; the retry
destroyed that net's wires and routed again from the start, and its four
passes left 5,511, 3,172, 3,108 and 2,444 markers, more than the route stage
had left.

Run 9: built by ``make`` against the routed bank
------------------------------------------------

Run 9 is what ``make top-gds top-image`` builds from a clean top build folder
against the routed bank's hand-off views (bank route run 5; register clock
latency 243.2 ps at SS behind the pin). Inputs: 584968e (the bump phase,
routability-driven placement at a density of 0.50, and up to sixteen router
passes; Design review F11 to F13), eight threads. Synthesis gave 24,774 cells,
as in runs 7 and 8.

A first attempt at c9ad6f4, still at a density of 0.60, was stopped in its
global route stage: global route took 29 minutes with 69 extra rounds
against overflow, two clock nets (``clknet_0_u_offset_sum.low_clk`` and
``clk_bank_trunk``) stayed 276 and 182 um out of their way after the
stage's second try, and setup before repair was -1,566 ps at SS on a signal
net of 97.6 fF. Its clock tree database had the logic at up to 0.71 of each
10 um bin between x 170 and 310 um, with the strip west of 130 um and east of
330 um empty (F13).

Stage times: floorplan 16 s, grid 25 s, global placement 197 s, placement
167 s, clock tree 326 s, global route with repair 418 s (39 s of global
route, 5 extra rounds), detailed route 3,378 s, ECO 2,457 s, final 71 s.
The peak bin of the placed strip is 0.51.

.. code-block:: text

   place SS: setup WNS 2.0 ps; hold -6.2 ps (before the tree)
   cts SS: setup WNS 1.1 ps, TNS 0.0 ps; hold +8.2 ps; 29,184 cells, SLVT 5.9%
   Clock cts SS: 4779 registers, insertion 457.4 ps (410.2 to 486.1), spread 75.9 ps
   Clock cts SS: bank registers 446.9 ps (243.2 ps behind the pin), -10.5 ps after the registers
   grt_initial SS: setup WNS -108.6 ps, TNS -61106.3 ps
   grt SS: setup WNS -2.5 ps, TNS -2.6 ps; hold +8.0 ps; 29,316 cells, SLVT 7.7%
   route SS: setup WNS -38.6 ps, TNS -313.4 ps; hold +2.6 ps (FF)
   Clock route SS: insertion 450.1 ps (405.4 to 509.3), spread 103.9 ps; bank registers 9.5 ps after the registers
   Clock route: register clock pin slew up to 184.1 ps
   ECO: 19 clock pins over 80.0 ps of slew
   ECO: 17 port buffers, 162 nets rerouted
   eco SS: setup WNS -10.1 ps, TNS -90.2 ps; hold +6.0 ps; 29,376 cells, SLVT 7.8%
   Clock eco SS: insertion 450.3 ps (406.3 to 509.6), spread 103.3 ps; register clock pin slew up to 68.4 ps
   final: setup WNS -7.4 ps, TNS -57.6 ps; hold +6.0 ps

The route stage's passes left 12,965, 2,244, 1,740, 183, 56, 21, 21 and then
3 markers for the other eight (run 8: 1,271 after four). In the ECO the
router first stopped with DRT-1231 at the scan enable pin of
``u_repeat_queue.run_tag[1][3]``, a net that the round had not touched; the
retry left 2,032, 393, 356, 4, 4 and then 2 markers. Seventeen of the 19
slow clock pins are ``bank_base`` registers on two leaf nets of
``u_offset_sum.high_clk`` (101 to 184 ps before the ECO); the tree was not
examined for why those leaves were so slow.

Run 10: the closure changes, against bank run 8
-----------------------------------------------

``make top-gds top-image`` against bank run 8's views, eight threads for every
layout stage, with the changes of the Design plan, Changes for the closure run
(Design review, F14 and F17 to F22). The register file pairs moved to the
bump columns, so the run began at the floorplan. A first try against bank
run 7's views was stopped in its route stage, and a second against bank run 8
stopped at its ECO, where the reroute of short wire ends failed the stage on
ten nets that kept them; the record is of the third, whose ECO lists such
nets instead. Stage times: floorplan 18 s, grid 24 s, global placement 239 s,
placement 148 s, clock tree 435 s, global route 464 s, route 992 s, ECO
2,635 s.

At the clock tree stage the wide-leaf split took 29 leaves apart and moved
3 leaf buffers to their registers, 13 delay buffers went ahead of early
gated branches and 338 ahead of early leaves. The tree reads:

.. code-block:: text

   Clock cts SS: 4779 registers, insertion 444.5 ps (425.3 to 477.0), spread 51.7 ps   (run 9: 75.9 ps)
   Clock cts FF: 4779 registers, insertion 260.7 ps (245.0 to 289.5), spread 44.5 ps
   Clock cts: register clock pin slew up to 39.0 ps                                    (run 9: 138.1 ps)
   Clock route SS: 4779 registers, insertion 454.7 ps (425.1 to 494.3), spread 69.2 ps  (run 9: 103.9 ps)
   grt SS: setup WNS -40.3 ps, TNS -1287.2 ps                                           (run 9: -2.5 ps)
   route SS: setup WNS -30.1 ps, TNS -607.5 ps; 1 router marker                         (run 9: -38.6 ps, 3)
   final SS: setup WNS -65.0 ps, TNS -604.1 ps; hold +5.2 ps

Global route's worst paths run from ``s_axis_tvalid`` to the ``beat_key``
registers. Those registers now sit on leaves that the balancing left 36 ps
ahead of the registers' mean, and an input path counts from that mean, so
the input slice lost the skew that it had in run 9.

The route stage took 16.5 minutes (run 9: 56) and left one marker. The ECO
then failed at routing. Its round repaired 81 setup and 46 hold endpoints
with 17 port buffers, 10 slew buffers, 50 hold buffers and 46 resized cells,
which moved no other cell (32.6 um of displacement in all), and rerouted 299
nets. Its router stopped on DRT-1231 at
``u_result_merge.g_queue[1].g_entry[2].entry_tag[14]/D``, and the retry
settled at 753 markers from its fourth pass on. Routing every signal net
again from the guides ended at 754, so the markers follow the ECO's cells
and not the router's history. They lie mostly between x 260 and 310 um, at
the top of the strip under banks 2 and 3 and beside bank 2's east register
file, where most of the 50 hold buffers went (371 shorts, 283 end-of-line
keep-outs, 42 spacing, mostly on M2). Eight nets kept short M2 wire ends
after two reroutes; the top's stream keeps such pieces (its log has no
joining warning), and sign-off's LVS judges them. The repair's timing was
made before the full reroute, whose wires left setup at -65.0 ps.

Not done: the cause of the ECO's markers around bank 2's east register file
was not found further than the place of the new cells, and no run with the
hold buffers kept away from the register files' pin edges was made.

Trials on run 10's route database: the ECO without the full reroute
-------------------------------------------------------------------

The top's ECO was run by hand in scratch builds from run 10's route database
and parasitics, against bank run 8's views (Design review, F25 to F27).

Trial 1 (six threads): the round with the bank's detour buffers, the early
derate of 0.91 on the bank's arcs, and a reroute of the nets named in the
router's markers in place of the full reroute. The round put 6 detour
buffers, repaired setup to -2.0 ps in the flow's estimate and hold to
+6.1 ps with 110 hold buffers (run 10: 50), and its router stopped on
DRT-1231 at the same pin as in run 10; the retry settled at 784 markers. The
reroute of their 454 nets ended at 785. The flow's extraction then read
setup -62.8 ps. On the trial's final database, sign-off's checks (``--only
routing,slack,electrical``, own output folder):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed        (only the pending row: no pin over the limit)
   OPEN  slack        setup/func/SS: -0.045557 ns, s_axis_tvalid to beat_key[61]$_DFFE_PP_/D; 17 of 10500 endpoints
   OPEN  routing      rules/Lef58EolKeepOut/M4: 1, g_bank[1].u_bucket_buffer.info_out[29] and [33] at 113.617 18.084 um
   figures: setup_slack_ns=-0.045557 hold_slack_ns=0.002144

Trial 2 (four threads): as trial 1, with the input slice's delay buffers
(four leaves, one BUFx4 each; the misses at the route stage were -15.3 to
-2.5 ps). The round's repair reached +0.5 ps in the flow's estimate, with
113 hold buffers. Its router again settled at 770 markers after the
DRT-1231 retry, and the trial was stopped during the marker nets' reroute,
once trial 1 had shown that sign-off did not find them. In this trial the
launch slack of three of the four leaves read as none found: the script
named their registers' clock pins with escaped brackets, which the timer
did not match. The release run's script takes the pins from the leaf's net.

The release run's top ECO (commit 1c13b3c) keeps the input slice's delay
buffers and the derate, and routes nothing again after the round.

Run 11: the release run
-----------------------

Built by the release run's ``make signoff`` (runs/dict_bank_route.rst, run 9)
against bank run 9's views, at commit 07b4873's flow, eight threads for every
layout stage. Synthesis gave 24,762 cells. Stage times: floorplan 19 s, grid
27 s, global placement 281 s, placement 151 s, clock tree 289 s, global route
384 s, route 1,016 s, ECO 1,998 s, final 89 s.

.. code-block:: text

   Clock cts SS: 4779 registers, insertion 448.2 ps (428.2 to 481.6), spread 53.4 ps; 363 leaf delay buffers
   grt SS: setup WNS -35.1 ps, TNS -1731.4 ps; no overflow
   route SS: setup WNS -30.3 ps, TNS -814.3 ps; no router marker
   final SS: setup WNS -15.3 ps, TNS -67.9 ps; hold +4.3 ps (the flow's extraction)
   Clock final SS: 4779 registers, insertion 452.6 ps (420.4 to 482.2), spread 61.9 ps

The ECO split one clock pin over 60 ps of slew, found input-slice setup
misses (-26.6 to -2 ps in its estimate) on 27 leaves and put 23 delay buffers
ahead of them (two leaves kept none, for their own registers' launch slack),
and its round started at setup -17.9 ps and hold -2.9 ps at FF. The round put
the detour and port buffers, repaired setup to -15.2 ps on one endpoint in
its estimate and hold with 8 buffers, and rerouted 169 nets. Its router
stopped once on DRT-1231 (at ``u_offset_sum.base[27]/D``) and, after the
retry, ended at 38 markers, which stay in its report; sign-off's routing check
found none. Nine nets kept an M2 end under 10 DEF units after two reroutes;
the GDS keeps them, and LVS passes.

Sign-off of the release run (runs/id_dict_signoff.rst): setup -1.0 ps at SS on
one endpoint, hold -5.6 ps at FF on 7 endpoints from ``s_axis_tdata`` into the
input slice, whose leaves the ECO had delayed; routing, DRC, LVS, slew,
clocks and IR drop pass.

Not done: a hold round on the ECO's own extraction, which the input paths'
hold misses call for; it would be a scripted stage on the routed database.

Run 12: the closing ECO and the reset pin buffers
-------------------------------------------------

``make handoff THREADS=8`` at commit f997bd5 in the release run's build
folder, against bank route run 10's views, eight threads for every layout
stage. The bank's views changed with bank run 10, so the top was rebuilt from
synthesis (24,762 cells, as in run 11). Placement put a BUFx4 beside each
bank's ``rst_n`` pin (Design review F29). Stage times: floorplan 16 s, grid
26 s, global placement 255 s, placement 157 s, clock tree 271 s, global route
455 s, route 1,699 s, ECO 1,857 s, closing ECO 571 s, final 80 s.

The flow's own figures (three corners in one session): clock tree -12.4 ps
(TNS -81 ps), global route -56.1 ps (TNS -3,773 ps), route -42.7 ps (TNS
-2,206 ps), all on the input slice from ``s_axis_tvalid``. The ECO delayed 31
input-slice leaves by one or two BUFx4, rerouted 327 nets, and its router left
one marker; ten nets kept wire ends under 10 DEF units after two reroutes.

The closing ECO's corner sessions read the ECO's database as sign-off does:
setup -27.2 ps at SS on 78 endpoints (``u_scatter.entry_valid[3][1]`` to
``u_repeat_queue.run_count[3][5]`` the worst, a launch clocked about 100 ps
after its captures), and hold -17.4 ps at FF, -13.6 ps at TT and -10.0 ps at
SS on the input slice (59 endpoints under the 4 ps target at FF). The stage
swapped 271 cells of 97 paths to a faster flavor, put 83 delay buffers ahead
of the 59 hold endpoints, and routed 142 nets again with no router marker.
Its timing of the result, one session a corner and mode:

.. code-block:: text

   SS func setup worst -7.73 ps (1 endpoint: m_axis_tready to m_axis_tdata[30])
   SS func hold worst 10.97 ps     TT func hold worst 10.49 ps
   FF func hold worst 4.20 ps      FF scan_shift hold worst 4.59 ps

The one setup miss left runs through SLVT cells only, into a register about
70 ps before the port budget's reference. Sign-off found the same figures
(runs/id_dict_signoff.rst) and, in addition, a port skew failure that the ECO
had made: one leaf of seven ``m_axis_tdata`` registers got two delay buffers
and stood 64 ps after the registers' mean at SS (Design review F31). The ECO
and the closing ECO were changed for run 12b.

Run 12b: the ECO's leaf delays held to the port skew
----------------------------------------------------

Run 12's database up to the route stage, with the ECO and the closing ECO of
commit 3c7433c (Design review F31). The ECO's input hashes were renewed by
``make`` and the stage was run by hand with its own script and make's command
line (``LEVEL=id_dict BUILD_DIR=build THREADS=8 openroad ... -log
build/id_dict/logs/eco.log flow/id_dict/eco.tcl``) beside a ``make`` of the
bank's views, which ran the bank's closing ECO again for its changed script
and gave the same database and views; ``make handoff`` then ran the closing
ECO, the final stage, the GDS and the views. Stage times: ECO 2,216 s (three
runs shared the cores), closing ECO 837 s, final 99 s.

The ECO found the same 36 input-slice leaves as run 12; with each register
held to 30 ps after the mean at SS, 21 leaves took one delay buffer, 2 took
two and 13 none (25 buffers; run 12: 31 leaves, most with two). Its round
rerouted 292 nets, and its router left two markers. The closing ECO's corner
sessions read setup -27.2 ps at SS (78 endpoints) and hold -4.8 ps at FF (41
under the 4 ps target), -1.5 ps in ``scan_shift`` at FF. It swapped 269
cells of 95 paths to a faster flavor, put one delay buffer ahead of the clock
pin of ``m_axis_tdata[30]`` (its report: -5.6 ps after the swaps to +15.8 ps
in the stage's estimate, hold +19.6 ps, launch +310.7 ps; a buffer on
``g_lane[0].u_id_hash.stage1_carry[8]`` would have left -1.6 ps of hold and
was taken out), put 41 delay buffers ahead of the hold endpoints, and routed
84 nets again with no router marker. Its timing of the result:

.. code-block:: text

   SS func setup worst 4.30 ps      SS func hold worst 10.36 ps
   TT func hold worst 9.52 ps       TT scan_shift hold worst 12.82 ps
   FF func hold worst 4.03 ps       FF scan_shift hold worst 5.51 ps

The final stage listed eleven nets with wire ends under 10 DEF units, and
read the register clock pins' slew at up to 59.9 ps (sign-off's limit at TT
is 60 ps). 29,275 cells, 86,202 um2 (79%).

Run 13: the clean-checkout run
------------------------------

The top of the same ``make -j3 signoff`` as bank run 11
(runs/dict_bank_route.rst), in a fresh clone of commit d8cab53 with an empty
build folder, eight threads for every layout stage, on bank run 11's views.
Stage times: floorplan 21 s, grid 28 s, global placement 265 s, placement
217 s, clock tree 439 s, global route 385 s, route 1,270 s (the bank's own
sign-off ran beside the top's placement and clock tree).

The route stage ended with no router marker (run 12: four). The ECO's round
put buffers at 17 bare ports, five slew buffers, 40 resized cells and 17 hold
buffers; no input-slice leaf needed a delay (run 12b: 36 leaves). It routed
247 nets again, and its router stopped twice with DRT-1231 (a pin without an
access point, on ``u_result_merge`` queue registers); after each stop the
stage destroyed that net's wires and ran the router again, which then stayed
at 674 markers (350 of them shorts, in the result merge) for twelve passes.
That first try was stopped in its closing ECO.

Two things were run on a copy of that try's ECO database, each in a fresh
session. Routing the 358 nets that the markers name again took the count
2,629, 118, 41, 1, 1, 0. One router pass over the database as saved found
no marker at all: the 674 markers lived only in the stage's session, after
the two stopped runs.

Before that was known, commit 0dee850 added a round that routes the marker
nets again inside an incremental global route, at most twice
(flow/common/marker_reroute.tcl). It was pulled into the same checkout, and
``make -j3 signoff`` run again: every bank stage and the top's stages up to
the route stage had unchanged inputs and were kept, and the top's ECO and
every later step ran at 0dee850. The ECO repeated the first try's round
(same changes, same two stops, same 674 markers), then the new round routed
the 358 nets again twice, and the router came back to 674 each time in this
session. The round as written reads the session's own marker report, so it
repairs nothing that a fresh session would not, and it cost about 25 minutes
(ECO 3,924 s against 2,581 s). The wire end check then left five nets with an
M2 end under 10 DEF units (run 12b: eleven).

The closing ECO (934 s) started from a fresh session. Its corner sessions
read setup -19.9 ps at SS (172 endpoints under 0, 223 under the 3 ps
margin) and hold +6.1 ps at FF, nothing under the 4 ps target. It swapped 844
cells on the paths of the 223 endpoints to a faster flavor, needed no clock
delay, and its router, with nothing to route, reported no marker. Its timing
of the result:

.. code-block:: text

   SS func setup worst 0.46 ps      SS func hold worst 20.36 ps
   TT func hold worst 13.81 ps      TT scan_shift hold worst 16.15 ps
   FF func hold worst 6.03 ps       FF scan_shift hold worst 6.03 ps

At the final stage, SS: 4,779 registers, insertion 456.3 ps (431.6 to
489.6, spread 58.1 ps); the banks' registers 13.7 ps before the top's mean;
the register files' clock pins 57.2 ps ahead of the registers; register clock
pin slew up to 45.4 ps. 29,150 cells, 86,172 um2 (79%).

Run 14: the uninterrupted clean-checkout run
--------------------------------------------

The top of the same ``make -j3 signoff`` as bank route run 12
(runs/dict_bank_route.rst), in a fresh clone of commit 9b495d8 with an empty
build folder, started once and not stopped, eight threads for every layout
stage, on bank run 12's views. Against run 13 the ECO and the closing ECO have
no marker round (Design review F32), and the closing ECO swaps flavors
wherever sign-off's setup is under 6 ps, aiming at 6 ps (F30). Stage times:
floorplan 20 s, grid 28 s, global placement 289 s, placement 196 s, clock
tree 337 s, global route 554 s, route 1,408 s, ECO 1,710 s, closing ECO
719 s, final 89 s.

Synthesis gave run 13's netlist; the floorplan onwards parted from run 13,
since the bank views of bank run 12 differ from run 11's. The clock tree stage
read -12.4 ps of setup (runs 11 and 12 alike), global route -56.2 ps, and the
route stage -38.3 ps with no router marker.

The ECO put buffers at 17 bare ports and 23 hold buffers, resized 24
cells, and delayed 23 of 40 input-slice clock leaves (25 delay buffers).
Its router did not stop this time, routed 237 nets again and reported no
marker. The wire end check left eight nets with an M2 end under 10 DEF units
after two reroutes (run 13: five); sign-off's LVS passes with them.

The closing ECO's corner sessions read setup -24.1 ps at SS (77 endpoints
under 0, 107 under the 6 ps margin) and hold -4.5 ps at FF (37 endpoints
under the 4 ps target). It swapped 342 cells on those paths to a faster
flavor, put one delay buffer ahead of the clock pin of ``m_axis_tdata[30]``,
and 37 delay buffers for hold, and routed 76 nets with no router marker. Its
timing of the result:

.. code-block:: text

   SS func setup worst 5.99 ps      SS func hold worst 10.93 ps
   TT func hold worst 9.82 ps       TT scan_shift hold worst 12.55 ps
   FF func hold worst 4.09 ps       FF scan_shift hold worst 5.57 ps

At the final stage, SS: 4,779 registers, insertion 451.0 ps (421.1 to
488.0, spread 66.9 ps); the banks' registers 3.3 ps after the top's mean;
the register files' clock pins 52.2 ps ahead of the registers; register clock
pin slew up to 59.7 ps at SS (sign-off reads 45.5 ps at TT, where its 60 ps
limit is set; run 13: 45.4 ps at SS). 29,275 cells, 86,195 um2 (79%), SLVT
8.3%.

Run 15: the release build
-------------------------

The top of the same ``make -j3 signoff`` as bank route run 13, on commit
086e37d (release 1.1), against that run's bank views. Eight threads for every
layout stage. The flow differs from run 14 in the placement and clock tree
stages, which mirror their cells in a session of their own (Design review
F33), and in the GDS, which carries no time stamps (F34). Stage times:
floorplan 12 s, grid 17 s, global placement 169 s, placement 112 s, clock
tree 341 s, global route 221 s, route 753 s, ECO 1,103 s, closing ECO 444 s,
final 60 s, 54 minutes in all.

The bank views are new (F35): the banks' registers now sit 236.4 ps behind
the bank clock pin at SS, against 245.2 ps in run 14. The balance at the
clock tree stage added five delay buffers of 24 ps each ahead of the top's
register tree and stopped with the banks' registers 5.8 ps ahead of the
top's, inside its 10 ps tolerance. The rest of the stage moved the top's
registers 4.6 ps later, and routed wires another 9.0 ps, while the bank
pins stayed:

==============  ===================  ====================  ===================
Stage           Top registers, SS    Bank registers, SS    Banks after the top
==============  ===================  ====================  ===================
clock tree      452.4 ps             442.1 ps              -10.3 ps
global route    474.0 ps             441.3 ps              -32.7 ps
route           461.3 ps             442.1 ps              -19.1 ps
final           461.0 ps             442.3 ps              -18.8 ps
==============  ===================  ====================  ===================

The targets check reads the banks' own latency from sign-off's parasitics as
227.0 ps, 9.4 ps under the view's figure, and so finds the banks up to 31.2
ps early (bank 1 at SS), over its 30 ps limit (runs/own_checks.rst). At FF
they are 0.2 to 7.0 ps early. Flat timing still passes (setup +5.7 ps, hold
+2.3 ps) and across a bank boundary gives setup +6.1 ps at SS (run 14:
+47.9 ps). The cause and the change for the next build are in the Design
review (F38).

The ECO delayed six input-slice leaves by one buffer each, put buffers at 17
output and scan ports and on 14 slow nets, and routed 184 nets again; the wire end check
routed eight nets and then four again and left four with an M2 end under 10
DEF units (run 14: eight). The closing ECO's corner sessions read setup +1.1
ps at SS and hold -0.1 ps at FF on ``u_stream_in.spare_data[78]``; it swapped
199 cells to a faster flavor and put five delay buffers ahead of five hold
misses. Its timing of the result:

.. code-block:: text

   SS func setup worst 5.75 ps       SS func hold worst 20.46 ps
   TT func hold worst 11.83 ps       TT scan_shift hold worst 11.83 ps
   FF func hold worst 4.07 ps        FF scan_shift hold worst 4.07 ps

One router marker stayed from the detailed route on, through the ECO and the
closing ECO: an M4 end-of-line keep-out between the nets of
``rdata_out[29]`` and ``rdata_out[33]`` of bank 1's information store
(``g_bank[1].u_bucket_buffer.u_info_store.u_macro``) at its west edge
(113.617, 18.084 um). Sign-off's routing check finds the same marker, and
the top is SIGNOFF FAIL on it alone (runs/id_dict_signoff.rst). The second
build of the same commit kept the same marker. Two repairs were tried on this
run's closing ECO database in scratch folders: one router pass in a fresh
session kept the marker (424 s), and routing both nets again from an
incremental global route gave it back at the same place (330 s). It stays
open (Design review F37, signoff/pending).

At the final stage, SS: 4,779 registers, insertion 461.0 ps (438.8 to 492.7,
spread 53.9 ps); the register files' clock pins 56.8 ps ahead of the
registers; register clock pin slew up to 35.9 ps in the flow's reading (run
14: 59.7 ps). 29,395 cells, 86,198 um2 (79%), SLVT 7.1%.
