Integration notes
=================

``id_dict`` is a hard block of 475.632 x 232.470 um. The four bank partitions
(``dict_bank``, 110.862 x 180.36 um each, instances ``u_bank0`` to
``u_bank3`` from west to east) stand in a row along the north edge with
9.954 um channels between them. The top logic and its eight register file
macros fill a strip about 50 um tall along the south edge, where both stream
ports come in. The banks run on VDD_DICT, which the board switches off between
ingest jobs, and everything else runs on VDD. There is one clock, ``clk``.

The views described here are those of release 1.3, commit b7b5d62: bank
route run 16 and top run 20 (runs/runs.rst), both built by one ``make -j3
signoff`` in a fresh clone with an empty build folder. Every figure below
comes from that build unless another run is named. The release is not signed
off. The bank gives SIGNOFF PASS, also with ``--release``. The top gives
SIGNOFF OPEN, because the requirement of at most 15 cycles of rewrite latency
for every ID is missed (Interface specification, Rewrite latency: late keys,
misses along long runs of full rows, and some repeats take longer), and every
other check of the top passes. Every own check passes. Every open item is
listed in signoff/pending.

The bank's databases and views are byte for byte those of releases 1.1
(commit 4161f76, bank route run 14) and 1.2 (commit 6098088, bank route run
15). The second build of release 1.1 gave all 51 stage files of both levels
byte for byte (Design review F36, runs/repeatability.rst). The top's
databases differ from release 1.2's from the clock tree stage on. The SHA-1
sums in ``MANIFEST`` name these views. Releases 1.1 (top run 17) and 1.2 (top
run 19) are superseded.

Views
-----

``make handoff`` collects the views into ``build/handoff`` from the final
stage of each level, after building whatever is out of date. The release and
the recorded runs are named on the command line. For release 1.3 they are
``RELEASE=1.3 HANDOFF_BANK_RUN="bank route run 16"`` and
``HANDOFF_TOP_RUN="top run 20"``. ``make handoff`` stops if the top was
built against other bank views than the routed bank's.

=============================  ==================================================================
File                           Contents
=============================  ==================================================================
``id_dict.gds``                Top layout with ``dict_bank.gds`` merged in as the cell
                               ``dict_bank`` (four instances)
``dict_bank.gds``              Bank layout
``id_dict.v``                  Top netlist with scan, the banks as instances of ``dict_bank``
``dict_bank.v``                Bank netlist with scan
``id_dict.spef``               Top parasitics, the bank pins as instance pins
``dict_bank_SS.spef``          Bank parasitics, one file for each corner (also ``_TT``, ``_FF``)
``dict_bank_SS.lib``           Bank timing model at SS, extracted from the routed bank (also
                               ``_TT``, ``_FF``)
``dict_bank.lef``              Bank abstract: outline, signal pins on M5, supply pins on M6,
                               obstructions
``id_dict.func.sdc``           Top constraints in ``func``, plain SDC written from the final
                               database (also ``id_dict.scan_shift.sdc`` and the bank's
                               ``dict_bank.func.sdc``, ``dict_bank.scan_shift.sdc``)
``id_dict.upf``                Top power intent (also ``dict_bank.upf``)
``pin_order.txt``              Pin order of the top's south and west edges
``MANIFEST``                   The release, the commit and whether the working tree differed
                               from it, the sha1 of each final database, each file's sha1,
                               level, stage and run, and the result lines of the SDC check
=============================  ==================================================================

The two netlists together are the whole design: ``id_dict.v`` instantiates
the module ``dict_bank`` four times, and ``dict_bank.v`` defines it. Both
leave out the tap, fill and decap cells, which carry no logic. To time the
whole design flat, read ``id_dict.spef`` for the top and a bank SPEF file for
each instance with ``read_spef -path u_bank0`` and so on. To time the top
alone, the bank Liberty files stand in for the banks, as they did in the
top's flow and sign-off. Each gives one clock-to-output arc for each bank
output, written by OpenSTA's ``write_timing_model`` from the bank's latest
path without derate; the earliest path to the same output, with the 5% early
derate, was 0.884 to 0.912 of that arc. The top SDCs (and so the hand-off
SDC) therefore give the bank views an early cell derate of 0.88, with the
late derate at 1.05 (Design review F39). A chip timer that reads the bank
views must keep that derate, or time the banks from their netlist and SPEF.

The kit has one set of RC extraction rules, so the three bank SPEF files
carry the same parasitics and differ only in their date line. The top's flow
writes one SPEF file.

The SRAM macros (``fakeram_256x128``, five in each bank) and the register
files (``fakeregfile_64x64``, eight in the top) have no layout in the kit.
They are empty cells in both GDS files and must be replaced by the real
macros' layout. The top's GDS rule stops if any other cell is empty. In top
run 9 the merged ``dict_bank`` cell held the same 10,021,215 shapes as
``dict_bank.gds``, a count that was not made again for release 1.3. Both GDS
files come from ``flow/common/stream.py``. It keeps the wire ends under 10 nm
that the platform's stream script drops, and it writes no time stamps, so
two streams of one DEF give the same file (Design review F34). Top run 20
keeps six nets with such wire ends and bank route run 16 none, and LVS
passes at both levels.

No abstract of ``id_dict`` itself (LEF or Liberty) is made.

SDC files
~~~~~~~~~

The SDC files are plain SDC in ps and fF, and they read no other file. The
project's own SDC (``constraints/``) sets every port budget against a
register clock pin that a procedure of the sign-off install picks on the
built tree, the one whose arrival is nearest the mean register clock arrival.
``scripts/handoff/write_sdc.tcl`` reads that SDC as sign-off reads it on the
level's final database, with the clock tree built, ``scan_en`` held by the
mode's case analysis and none of the flow's own settings, and with the
extracted parasitics at SS, TT and FF in one session. It then writes the
constraints out as the timer holds them, one command per port, so every
clock, uncertainty, derate, driving cell, load, case analysis and port budget
is kept. Each port delay carries ``-reference_pin`` with the chosen register's
clock pin, and a timer that reads the netlist and SPEF then counts from that
pin's arrival at every corner. The head of each file names the database, the
pin, the mean at each corner and how far the pin lies from it. In release 1.3
the pins are:

==========  ============  ================================================  ======================
Level       Mode          Reference pin                                     From the mean (SS,
                                                                            TT, FF)
==========  ============  ================================================  ======================
dict_bank   func          ``saved_id_word[12]$_DFF_P_/CLK``                 +0.4, 0.0, -0.3 ps
dict_bank   scan_shift    ``saved_id_word[12]$_DFF_P_/CLK``                 +0.4, 0.0, -0.3 ps
id_dict     func          ``u_repeat_queue.slot_tag[1][21]$_DFFE_PP_/CLK``  -0.8, -0.2, +0.5 ps
id_dict     scan_shift    ``u_repeat_queue.slot_tag[1][21]$_DFFE_PP_/CLK``  -0.8, -0.2, +0.5 ps
==========  ============  ================================================  ======================

The means at SS, TT and FF are 257.0, 187.8 and 150.4 ps in the bank and
433.6, 319.6 and 254.7 ps at the top. Sign-off times one corner a session, so
at each corner it takes the register nearest that corner's own mean. With the
pins this close to the mean, the hand-off's budgets and sign-off's should
differ by less than a picosecond, but that difference was not measured on the
release views.

Both modes of a level count from the same pin. In ``scan_shift`` the case
analysis holds ``scan_en`` at 1 on the pins that its buffer tree reaches and
leaves out the SE pins of the clock gates (``constraints/scan_enable.tcl``).
We do this because OpenSTA passes no rising clock edge through an
``ICGx1_ASAP7_75t_R`` whose SE is held at 1, so a case analysis on the
``scan_en`` port would leave every register behind a clock gate unclocked.
A chip-level shift SDC that OpenSTA reads needs the same treatment.

``make handoff`` assembles the folder in ``build/handoff.new`` and replaces
``build/handoff`` with it only once the SDC check
(``scripts/handoff/check_sdc.tcl``) has passed on all four files. The check
reads each file with OpenSTA (``sta``) from the new folder, with the kit's
Liberty and the folder's netlist, bank Liberty and SPEF. ``check_setup
-verbose`` must print nothing. Then every port delay as the timer holds it,
the arrival at every input, the arrival and required time at every output
and the worst setup and hold slack, at each corner, must lie within 0.05 ps
of the same figures from the project's SDC on the final database in
openroad. A file that sources another file fails. MANIFEST ends with the
check's lines. No timer other than OpenSTA has read the files. In the build
of release 1.3 the check gave:

==========  ============  ==============================================================
Level       Mode          Check
==========  ============  ==============================================================
dict_bank   func          PASS: 342 port delays on 171 ports and 2,862 timing figures,
                          largest difference 0.000 ps
dict_bank   scan_shift    PASS: 342 port delays on 171 ports and 2,862 timing figures,
                          largest difference 0.000 ps
id_dict     func          PASS: 610 port delays on 305 ports and 5,034 timing figures,
                          largest difference 0.000 ps
id_dict     scan_shift    PASS: 610 port delays on 305 ports and 5,226 timing figures,
                          largest difference 0.000 ps
==========  ============  ==============================================================

``check_setup`` was clean on all four files, and the folder was published
without a release name. ``make handoff`` with ``RELEASE=1.3`` and the run
names, from a checkout of the same commit on the same build folder, then
checked the four files again and published the folder as release 1.3.

``make check-handoff-sdc-cases`` runs the check on the broken files in
``tests/cases/handoff`` (an output delay left out, a reference pin that does
not exist, budgets from the ideal clock edge and a file that sources the
sign-off install), and each must fail with the text on its ``expect`` line.
In the own checks of release 1.3, with the views of bank route run 16, all
four did.

Supplies and bumps
------------------

===========  =================================================  =====  ===========
Supply       Feeds                                              Bumps  Feed points
===========  =================================================  =====  ===========
VDD          Top logic, register files, isolation clamps        6      36
VDD_DICT     The four banks and their SRAM macros (switched)    24     144
VSS          Both domains                                       30     180
===========  =================================================  =====  ===========

Both supplies are nominally 0.70 V (0.63 V at SS, 0.77 V at FF). The
supply pins of ``id_dict`` are its M9 straps, 1.6 um wide and running north
to south over the die: 24 of VDD, 24 of VDD_DICT and 58 of VSS. Under every
bump site there are straps of all three nets, so the bump map below sets only
which net each bump feeds.

The bumps are 16 um pads on a 40 um pitch (``flow/id_dict/bumps.tcl``). The 12
columns sit at x = 17.816 + 40k um and the five rows at y = 30.49, 70.49,
110.49, 150.49 and 190.49 um. Supply and ground alternate in both directions,
starting with VSS at the west end of the strip:

===========  =======================================  =======================================
Row (y, um)  Over                                     Bumps, west to east
===========  =======================================  =======================================
30.49        The strip                                VSS, VDD, VSS, VDD, and so on (6 of each)
70.49        The banks                                VDD_DICT, VSS, and so on (6 of each)
110.49       The banks                                VSS, VDD_DICT, and so on (6 of each)
150.49       The banks                                VDD_DICT, VSS, and so on (6 of each)
190.49       The banks                                VSS, VDD_DICT, and so on (6 of each)
===========  =======================================  =======================================

For static IR drop each bump feeds the two M9 straps of its own net under its
pad, at the pad's centre row and 6 um above and below it, which gives six feed
points a bump (``flow/id_dict/power_sources.toml``, which the grid stage
writes, and which top run 20's grid stage wrote again unchanged).
The chip's bumps or redistribution layer must reach these straps at these
sites for the figures below to hold.

The IR figures are estimates, because the macros count with the
specification's figures (4 mW for a 256x128 macro, 1.5 mW for a register
file) and with typical-only views. The limits share the specification's
2.4% at the peak workload between the levels (Design plan, Power grid and IR
drop).

==========  =====================  ========================================================
Supply      Worst drop (estimate)  Where, and the limit
==========  =====================  ========================================================
VDD         1.42% (10.0 mV)        Bank 2's key store register file (277.8, 28.8 um), top
                                   limit 1.8%
VSS         1.32% (9.2 mV)         At ``u_bank2``'s supply pins, top limit 1.8%
VDD_DICT    1.22% (8.5 mV)         At ``u_bank1``'s supply pins, top limit 1.8%
VDD_DICT    0.41% (2.9 mV)         Inside a bank, at the macro clock buffer
                                   (``clkbuf_macros``), bank limit 0.6%
VSS         0.37% (2.6 mV)         Inside a bank, at the same buffer, bank limit 0.6%
==========  =====================  ========================================================

The figures are from the sign-off runs of top run 20 and bank route run 16,
over the bench's build pass (the peak workload). runs/id_dict_ir.png maps
the strip's drop in top run 20.
Sign-off counts 249.3 mW for the whole block and 43.6 mW for each bank on the
``workload`` run at TT, both estimates for the same reason.

Power-down and power-up
-----------------------

The chip's power controller drives ``pwr_iso_en`` and watches
``pwr_dict_ready`` and ``pwr_dict_idle``. All three are synchronous to
``clk`` and timed against it (500 ps budgets), so a controller on another
clock must synchronize them. The Interface specification, Reset and power
sequence, is the reference. In cycles of ``clk``, with E0 the first rising
edge at which ``pwr_iso_en`` is high:

====  =======================================================================================
Step  What happens
====  =======================================================================================
1     The controller raises ``pwr_iso_en``. A pulse of one cycle starts the sequence, but for a
      supply cut it must stay high until the supply is back (step 5).
2     At E0 the block aborts the window, and ``iso_hold`` closes the clamps from the next
      edge. Bank outputs are still taken at E0. ``s_axis_tready`` and ``pwr_dict_ready`` fall
      within two cycles.
3     ``pwr_dict_idle`` is set at the edge after E0. The results already on their way leave,
      followed by an abort status beat (kind 3, counts zero), which the block sends on every
      rise of ``pwr_iso_en``, also between windows.
4     VDD_DICT may be cut at any time after E0.
5     VDD_DICT comes back. It must be up for at least one cycle before ``pwr_iso_en`` falls,
      because the block cannot see the supply.
6     ``pwr_iso_en`` falls. The banks stay in reset for 16 more cycles, settle for 4, and then
      the clamps open and the tables are cleared (256 cycles).
7     ``pwr_dict_ready`` rises once the clear has finished and the output has taken the abort
      beats, at the time that the Interface specification (Reset and power sequence) gives.
      The block is then in the no-window state.
====  =======================================================================================

``pwr_dict_idle`` is also high outside isolation whenever every bank is
drained and no clear runs. ``pwr_dict_idle`` covers the banks only. A job has
ended when its last status beat has been taken at the output.

The power-up clears the tables. The host must therefore replay the window
that was open when ``pwr_iso_en`` rose, from its window start packet through
both passes, and any finished window on which it still wants a rewrite pass.
It must also drop every result of the open window that it took before the
abort beat. Local IDs are dense in the order in which inserts finish, which
is free, so the replay can give an ID another global ID. Beats that the DMA engine
still holds when the block returns are accepted and discarded in the
no-window state.

The gate-level power cut of the own checks runs this sequence on the routed
netlists of top run 20 and bank route run 16 (runs/own_checks.rst,
runs/power_cut.rst), once in the build pass and once in the rewrite pass.
Every bank output is forced unknown just after the edge that follows E0 and
stays so for 400 cycles. The supply then returns with every bank register and
macro word unknown, and ``pwr_iso_en`` falls two cycles later. Both times
``pwr_dict_ready`` rose 282 cycles after that, no top register or output went
unknown, and the workload that followed (12,288 results in 13,713 cycles)
matched the reference model. It is a zero-delay run.

Clock and port timing
---------------------

``clk`` enters on the south edge at x = 226.284 um, between the two stream
lanes. It runs at 909 ps (1.1 GHz) in ``func`` and 10 ns in ``scan_shift``. The
constraints assume 27 ps of setup and 8 ps of hold uncertainty, 5% OCV on
cells and wires, and 10% on the macros, whose views are typical-only.

The insertion delay from the ``clk`` pin to the top's registers, from the
clocks check of top run 20's sign-off (``report.json``, figures
``clock_arrival_clk_func_SS`` to ``_FF`` and the port skew items), is the same
in both modes:

======  ==========================  ============================  ======================================
Corner  Mean register insertion     Port registers from the mean  Farthest port register
======  ==========================  ============================  ======================================
SS      433.6 ps                    up to 24.7 ps (limit 45.5)    ``u_result_merge.queue_count[0][0]``,
                                                                  458.3 ps
TT      319.6 ps                    up to 21.3 ps                 ``g_bank[0].u_bank_port.req_key[0]``,
                                                                  340.9 ps
FF      254.7 ps                    up to 22.7 ps                 ``g_bank[0].u_bank_port.req_key[0]``,
                                                                  277.4 ps
======  ==========================  ============================  ======================================

The banks' registers are clocked 7.8 to 19.5 ps after the top's at SS and
16.8 to 25.6 ps after them at FF (``u_bank1`` the most), within the 30 ps
that the targets check allows (Design review F38). Flat timing passes with
this skew. The clock slew at the top's registers is at most 38.1 ps at TT in
sign-off (limit 60 ps) and 42.3 ps in the flow's own reading at the final
stage. The leaves of the input slice that the ECO delayed for setup are
within these figures.

Every port delay counts from the mean register clock arrival, with a minimum
delay of 0, a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output:

=========================================================  ==========  ==============
Ports                                                      ``func``    ``scan_shift``
=========================================================  ==========  ==============
Inputs (stream, ``rst_n``, ``scan_en``, ``scan_in``)       410 ps      4,510 ps
Outputs (stream, ``scan_out``)                             450 ps      4,950 ps
``pwr_iso_en``, ``pwr_dict_ready``, ``pwr_dict_idle``      500 ps      5,500 ps
=========================================================  ==========  ==============

For example, an input from a chip register that is clocked at the same moment
as the block's registers (433.6 ps after the block's ``clk`` pin at SS) may
arrive up to 410 ps after that edge. The chip's clock tree therefore has to
bring ``clk`` to the block's pin about one mean insertion ahead of the
neighbouring registers, or the chip's budgets must carry the difference. In
the hand-off SDC files each budget counts from one named register clock pin
(SDC files), so the chip's timer needs the block's netlist and SPEF to place
that reference.

Pin order
---------

The stream ports sit on the south edge in the DMA neighbour's pin order,
written by ``flow/id_dict/pin_order.tcl`` into ``pin_order.txt``. West to east:

1. Lane 0, bits 0 to 63, as pairs: ``s_axis_tdata[i]``, then ``m_axis_tdata[i]``.
2. ``clk``.
3. Lane 1, bits 64 to 127, as pairs in the same way.
4. ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``,
   ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``, then
   ``m_axis_tkeep[0]`` to ``m_axis_tkeep[15]``.

These are 281 pins on M5 at a 0.96 um pitch, from x = 103.404 to 372.204 um.
The west edge holds, south to north, ``pwr_iso_en``, ``pwr_dict_ready``,
``pwr_dict_idle``, ``rst_n``, ``scan_en`` and then ``scan_in[i]`` and
``scan_out[i]`` in pairs for i = 0 to 9: 25 pins on M4 at a 1.44 um pitch, from
y = 8.22 to 42.78 um. The committed file is what its script writes, and the
placed pins of top run 15 follow it exactly on both edges (compared with the
run's final DEF). The pins of top run 20 were not compared with the file
again.

Scan chains
-----------

There are ten chains, and none leaves its domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flop has only an inverted
output, so a chain with an odd number of inversions returns its input
inverted.

=====  ========  ===========  =====  ============
Chain  Domain    Logic        Flops  Output
=====  ========  ===========  =====  ============
0      VDD       Top          2,394  Not inverted
1      VDD       Top          2,395  Inverted
2      VDD_DICT  ``u_bank0``  2,389  Inverted
3      VDD_DICT  ``u_bank0``  2,390  Not inverted
4      VDD_DICT  ``u_bank1``  2,389  Inverted
5      VDD_DICT  ``u_bank1``  2,390  Not inverted
6      VDD_DICT  ``u_bank2``  2,389  Inverted
7      VDD_DICT  ``u_bank2``  2,390  Not inverted
8      VDD_DICT  ``u_bank3``  2,389  Inverted
9      VDD_DICT  ``u_bank3``  2,390  Not inverted
=====  ========  ===========  =====  ============

The scan check traced and shifted the chains on the routed netlists of top
run 20 and bank route run 16 (runs/own_checks.rst), 23,905 flops in all, with
256 bits through each chain and none wrong or unknown. The lengths and
inversions are from that check's output (``build/checks/scan/id_dict.log``
and ``id_dict.trace.txt``), and the domain of each chain follows from its
flops, which lie in the top for chains 0 and 1 and in one bank for each of
the others. The bank's own check shifted its two chains (4,779 flops) through
the bank netlist alone.

``scan_en`` is held at 1 for the whole shift, at 100 MHz, as in the check's
testbench. It is also the test enable of every clock gate. The top ANDs the
bank chains' inputs and outputs with ``scan_en``, so ``scan_out[9:2]`` read
low in ``func`` whether or not the banks are powered, and ``scan_out[1:0]``
carry no information there. Scan therefore needs VDD_DICT on, and
``scan_en`` must be low in function. Only the shift has been simulated (zero
delay). No test patterns were generated, and capture has no mode of its own
in the constraints.

Power intent
------------

``id_dict.upf`` has two domains: the top (``PD_TOP``) on VDD and the four
banks (``PD_DICT``) on VDD_DICT, with a common VSS. There is no switch cell
and no level shifter, because the board switches VDD_DICT and both supplies
have the same voltage. The isolation strategies describe the clamps that
the RTL already contains (AND gates in ``bank_port``, on VDD): every bank
output is clamped low while ``u_power_seq/iso_hold`` is high, and the bank
scan outputs while ``scan_en`` is low. No cell is to be inserted from these
files. ``dict_bank.upf`` has the bank's single domain. Both give the port
states, and the top a power state table with VDD_DICT on and off.

The UPF is written for the top-level owner's tools. Neither the flow nor
sign-off reads it. The flow connects the supplies by name, the clamps come
from the RTL, and the gate-level power cut forces the bank outputs instead.
The project's UPF check (``make check-upf``) reads each file in two parts.
OpenROAD's ``read_upf`` takes only a subset of UPF (``create_power_domain``
with its elements, and ``set_isolation`` without supplies or elements), so
it reads 1 of the bank file's 10 commands and 4 of the top's 25 against the
synthesized netlist. ``scripts/checks/check_upf.tcl`` reads one more of the
top's (the elements of ``iso_dict_scan``) and traces the clamps' logic in
that netlist. The project's own reader, ``scripts/checks/check_upf_layout.tcl``,
parses every command of both files, fails on any command or option outside
the nine commands that it takes, and checks the rest against each level's
final layout. It checks the supply ports and nets, every instance's supply
pins against its domain's primary supplies, the isolation supplies as always
on together with the clamps and the buffers ahead of them, and the port
states and power state table against the power sequence of the Interface
specification.

In release 1.3 the UPF check passed at both levels on the final layouts of
bank route run 16 and top run 20. It found the bank's 66,218 instances on
VDD_DICT and VSS, the top's 115,647 on VDD and VSS with its four banks on
VDD_DICT, and 268 bank outputs (260 under ``iso_dict_outputs`` and 8 under
``iso_dict_scan``) reaching 268 clamps on VDD and VSS. All 42 broken cases
in ``tests/cases/upf`` failed as expected.

The reader does not check UPF semantics beyond its nine commands (a level
shifter, retention, a power switch or a supply set makes it fail), the port
state voltages against the libraries, the power state transitions and their
timing, or the wiring of each supply net. The clamps' logic is traced on the
synthesized netlist only, not in the layout. These limits are listed under
``upf`` in signoff/pending.

What was checked
----------------

===========================  ====================================================================
Check                        Result in release 1.3 (bank route run 16, top run 20)
===========================  ====================================================================
Sign-off                     Bank SIGNOFF PASS (27 checks, and 29 with ``--release``, where
                             ``lock`` applies); top SIGNOFF OPEN, 27 checks passing,
                             ``levels`` included, and ``goals`` open on the rewrite latency
                             (32 cycles in the bench's latency run, at most 15;
                             runs/latency_survey.rst for other tables and for repeats).
                             ``lock`` does not apply in a clone without the locked limits
                             beside it
Equivalence                  The final netlist equals the synthesized one at both levels, with
                             ``scan_en`` at 0
Setup at SS                  Bank +17.8 ps and top +5.8 ps in ``func`` (+2,836 and +1,737 ps in
                             ``scan_shift``), estimates on paths through a macro
Hold                         Bank +4.7 ps and top +4.0 ps at FF in both modes, estimates on
                             paths through a macro
Clocks                       Port skew 29.0 ps (bank, SS) and 24.7 ps (top, SS), limit 45.5 ps.
                             Clock slew at TT 47.8 and 38.1 ps, limit 60 ps
Slew and capacitance         No pin over its limit at either level
Flat timing                  Setup +1.7 ps at SS and hold +4.6 ps at FF, both in ``func``.
                             Across a bank boundary setup +79.0 ps at SS and hold +9.2 ps at FF
Clock insertion across       Banks' registers up to 25.6 ps after the top's at FF, limit 30 ps
levels
Other targets                Bank utilization 52.8%, channels 9.95 um, SLVT 6.9% of 97,621
                             cells (limit 32%)
Routing                      No marker at either level
LVS                          No short or open at either level
DRC                          No marker on 46 sampled windows of 228 (bank) and 231 of 1,152 (top)
Static IR drop               Within the limits at both levels, an estimate (see Supplies and
                             bumps)
Gate-level simulation        22 of 22 runs at each level, and the power cut above
Scan shift                   10 of 10 chains at the top, 2 of 2 in the bank alone
Four-state RTL               No control output of the top or a bank unknown in 1,061 cycles
                             after reset
UPF                          Passes at both levels (see Power intent)
Hand-off SDC                 4 of 4 files pass, and the 4 broken cases fail
Repeatability                The bank's 31 stage files byte for byte those of releases 1.1
                             and 1.2. The second build of release 1.1 gave all 51 files of
                             both levels byte for byte. The top of release 1.3 was built
                             once
===========================  ====================================================================

Sign-off's figures are in runs/id_dict_signoff.rst and runs/dict_bank_signoff.rst,
the own checks in runs/own_checks.rst.

These were not checked, or only in part:

* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the cells'
  pins and extracts no devices, and it takes the banks and macros as their
  pins.
* The DRC deck ran on a sample of windows, and the kit has no antenna rules.
* Every figure that involves a macro (timing through it, power, IR drop) rests
  on typical-only views and the specification's macro power, so it is an
  estimate.
* The gate-level and scan simulations are zero-delay, without SDF.
* OpenROAD reads a subset of the UPF, and the project's reader checks the rest
  against the final layout within the limits given under Power intent.
* The hand-off SDC files were read back by OpenSTA only.
* The bump map is the block's assumption. IR drop was not analysed with the
  chip's package or redistribution layer.
