Own checks on the trial databases
=================================

Besides ``signoff``, the project runs five checks of its own on the two
levels: a scan shift through every chain, a four-state RTL run, flat timing
across the hierarchy, the targets that ``signoff`` does not measure, and the
gate-level power cut of VDD_DICT. ``make own-checks`` runs them all (the
targets are in ``flow/common/checks.mk``), and each prints one ``PASS`` or
``FAIL`` line with its figure. A check that cannot run (a missing file, a
netlist that does not parse, a tool that stops or times out) fails.

Every run below was made on the databases that exist today: the bank's
``cts.odb`` and the top's ``cts.odb`` (clock tree built, not routed; the top
rebuilt from the RTL whose bank scan clamps close on ``scan_en``), which the
checks take by default until ``final.odb`` appears. Netlists are written from
them with ``write_verilog``. Once ``signoff run`` has exported each level, the
checks take ``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef`` instead
(make variables ``CHECK_BANK_SIGNOFF`` and ``CHECK_TOP_SIGNOFF``, by default
``build/signoff/dict_bank`` and ``build/signoff/id_dict``, or
``CHECK_BANK_SPEF`` and ``CHECK_TOP_SPEF``, where ``%`` stands for the
corner). Some checks were also run on the top's previous clock-tree database,
built from the RTL before that clamp change, and are marked so below.

What the checks do
------------------

============================  ====================================================================
Check (make target)           Method
============================  ====================================================================
Scan shift                    Each chain is traced in the netlist from ``scan_out[i]`` back to
(``check-scan``)              ``scan_in[i]`` through buffers, inverters, clamps and, at the top,
                              the bank instances and the bank's own netlist. Every scan flop must
                              lie on one chain. Icarus then shifts a pseudo-random stream through
                              all chains at once with ``scan_en`` high at 100 MHz and compares
                              256 bits at each output, delayed by the traced length and inverted
                              once per SDFH stage (QN only) and per inverter.
Four-state RTL                Icarus on the RTL of ``designs/id_dict.json``, from an unknown start,
(``check-xprop``)             ``rst_n`` low for the specified 2 cycles, unknown ``tdata``,
                              ``tlast``, ``tuser`` and ``scan_in`` between beats. A window with a
                              build and a rewrite pass and a one-cycle isolation follow. The top's
                              stream control outputs, ``pwr_dict_ready`` and ``pwr_dict_idle`` are
                              checked every cycle from the second reset edge, and each bank's
                              ``req_credit``, ``rsp_valid``, ``sts_busy`` and ``sts_overflow`` from
                              the third, when the bank reset has acted.
Flat timing                   OpenSTA with the top's netlist and the bank's netlist linked four
(``check-flat-timing``)       times, the top's SPEF and the bank's SPEF read with ``-path`` for
                              each bank, the top's SDC of each mode, clocks propagated, one corner
                              (SS or FF) a session. The bank's 10% macro derate is added, since the
                              top's SDC does not name the bank's macros. Fails on negative setup or
                              hold slack, and when a SPEF is missing.
Targets                       Bank utilization, channels between the banks, SLVT share, clock
(``check-targets``)           insertion across the levels, and the clock-path slew limit (see
                              below).
Power cut                     Icarus on the top's netlist with the four bank netlists, zero delay
(``check-power-cut``)         (see below).
============================  ====================================================================

The cell models are built from the kit's typical Liberty of all three Vt
flavours by ``yosys read_liberty`` (``scripts/checks/cell_models.py``). The
kit ships Verilog only for RVT, so the Liberty serves all cells alike.
``read_liberty`` leaves out the clock gates, whose Liberty is a statetable,
so the script writes each ``ICG*`` cell as a latch that is open while
``CLK`` is low and takes ``ENA | SE``, ANDed with ``CLK``. Cells with supply
pins alone (taps, fill and decap) get empty modules from the kit's LEF. The
macros use the project's own models in ``models/``.

Targets and their rules
~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==================================================  ================
Target                          Rule                                                Limit
==============================  ==================================================  ================
Bank utilization                Area of the placed cells, taps and macros over the  51 to 55%
                                core area. Fill and decap cells are left out.
Channels between banks          Gap between the outlines of neighbouring banks at   at most 10 um
                                the top
SLVT share                      Cells named ``*_ASAP7_75t_SL`` over all standard    at most 32%
                                cells (taps, fill and decap left out), for the
                                bank, the top and the whole (four banks and the
                                top)
Clock insertion across levels   For each bank and corner: the top's insertion to    at most 30 ps
                                the bank's ``clk`` pin, plus the bank's own mean
                                register insertion from its pin, minus the top's
                                mean register insertion
Clock-path slew                 Only if an SDC sets ``set_max_transition``          n/a today
                                ``-clock_path``
==============================  ==================================================  ================

The 30 ps limit on clock insertion comes from the bank port budgets in the
design plan. Both ends of a boundary path are constrained from their own
level's mean clock arrival with a minimum delay of 0, and the shortest real
boundary path is about 45 ps (clock to output at FF). Less the 8 ps hold
uncertainty that leaves 37 ps, of which 30 ps is allowed for the offset between
the two levels' mean arrivals and keep 7 ps as margin. The same 30 ps is the
plan's allowance for a port register's clock away from the mean. Insertion is
read with the functional SDC at both corners. The bank is timed as its
abstract is, from its ``clk`` pin without a driving cell. Without SPEF the
wires are estimated from placement, with clock nets on M5.

The power cut
~~~~~~~~~~~~~

The bench (``tb/gate/power_cut_tb.sv``) runs ``tests/cases/workload.hex``,
the workload of the RTL bench with the model's classes, counts and expected
misses, and checks every result and status beat as that bench does. At power-on every
register of both levels holds a random value and the macros hold unknown
words. The run goes through reset, the power sequence and a window start,
and stops feeding the build pass after 2,000 beats. ``pwr_iso_en`` then
rises. Just after the next rising edge but one (the first edge after the one
that samples ``pwr_iso_en`` high) every bank output is forced unknown, and it
stays so for 400 cycles. Power then returns: the forces are released, and
every bank register, clock-gate latch and macro word is set unknown. After
20 more cycles ``pwr_iso_en`` falls and the workload runs again from its
first word, with reset, power sequence, table clear, build pass and rewrite
pass. From the end of the first reset to the end, every cycle, no top
register (flop or clock-gate latch) and no top output may be unknown. The run
must stay under 40,000 cycles.

Results on the current databases
--------------------------------

==================  ========  =================================================================
Check               Result    Figures
==================  ========  =================================================================
Scan, bank          PASS      2 of 2 chains, 2,389 flops (inverting) and 2,390 flops, 4,779 in
                              all; 2 min
Scan, top           FAIL      ``net scan_out[0] has two drivers, wire10373 and an assign from
                              _01304_`` (see below)
Four-state RTL      PASS      1,061 cycles checked; 2 s
Flat timing         FAIL      no SPEF yet (the check fails for that alone); worst setup
                              -3.2 ps, worst hold -194.9 ps without parasitics (table below)
Targets             FAIL      clock insertion across levels, 233.8 ps against its 30 ps limit;
                              the other targets pass (table below)
Power cut           FAIL      ``a top output is unknown at cycle 10``, the same netlist fault as
                              in the scan shift
==================  ========  =================================================================

On the top's previous clock-tree netlist both simulations passed. The scan
shift passed with 10 of 10 chains and 23,895 flops (the top's 4,779 and
4 x 4,779 in the banks) in 10 min. The power cut passed with 400 cycles
without VDD_DICT and 16,814 cycles checked, and 12,288 results matched the
model in 16,823 cycles (30 min). Its workload gave the same rate figures as
the RTL bench (``build_ids_per_cycle`` 1.8153, ``build_tail_ids_per_cycle``
1.8998, ``rewrite_ids_per_cycle`` 1.8700). The power cut passed with the same
figures on the netlists of both levels' ``place.odb`` too (26 min). Run times
are with other jobs on the machine.

Scan outputs of the top
~~~~~~~~~~~~~~~~~~~~~~~

In the current top database the ports ``scan_out[0]`` and ``scan_out[1]``
sit on the nets ``_01304_`` and ``_05185_``, the QN of the last flop of each
chain, while another net named ``scan_out[0]`` (and ``scan_out[1]``) is
driven by a repair buffer (``wire10373``, from ``counts[47]``) and feeds
functional logic. Net and port names are separate in the database, but the
written Verilog joins them, so the netlist has two drivers on each of these
ports:

.. code-block:: text

   BUFx16f_ASAP7_75t_R wire10373 (.A(_05318_),
       .Y(scan_out[0]));
   ...
   assign scan_out[0] = _01304_;

Both simulations see the two drivers disagree, as unknown bits at
``scan_out[1:0]``, and the netlist reader now stops on them. The chains
themselves trace correctly through ``_01304_`` and ``_05185_``. The net that
keeps the port's name must be renamed in the flow, or any tool that reads the
written netlist (``signoff`` included) will see the same short.

Flat timing
~~~~~~~~~~~

============  =======  ===========  =========  ========================  =======================
Mode          Corner   Setup (ps)   Hold (ps)  Setup across a boundary   Hold across a boundary
============  =======  ===========  =========  ========================  =======================
func          SS       -3.2         -194.9     +222.6                    -120.3
func          FF       +179.6       -115.8     +363.9                    -79.0
scan_shift    SS       +4,201.4     -120.3     +4,918.3                  -120.3
scan_shift    FF       +4,332.4     -79.0      +4,974.4                  -79.0
============  =======  ===========  =========  ========================  =======================

The worst boundary hold paths run from a bank's boundary register to the
top's ``bank_port`` (``u_bank1/req_credit`` to
``g_bank[1].u_bank_port.credit_back``), which the late bank clock explains
(next section). The worst hold paths overall start at the top's inputs
(``scan_in[1]``, ``rst_n``, ``m_axis_tready``). In flat timing the port
budgets count from the mean clock arrival over the registers of both levels
(``at_mean_arrival`` may pick a bank register as the reference), so the late
bank registers also move the port paths. These figures have no parasitics and
serve only to locate the problem.

Targets
~~~~~~~

=============================  ==========================================================
Target                         Measured (``cts.odb`` of both levels)
=============================  ==========================================================
Bank utilization               52.9% (pass)
Channels between banks         10.00 um, 10.00 um, 10.00 um (pass)
SLVT share                     bank 4.7% of 17,892 cells, top 6.1% of 30,312, whole
                               design 5.1% of 101,880 (pass)
Clock insertion                largest difference 233.8 ps (FAIL)
Clock-path slew                no SDC sets a clock-path limit, so nothing is measured
=============================  ==========================================================

The top's tree reaches the bank ``clk`` pins at 497 to 511 ps at SS, about
its own mean register arrival of 517 ps, and the bank adds its own 240 ps of
insertion (145 ps at FF). The bank registers are therefore clocked 220 to
234 ps after the top's registers at SS and 163 to 176 ps after them at FF.
The top's tree has to reach each bank pin about one bank insertion (240 ps at
SS) ahead of its own registers. On the top's previous database the
difference was 295 to 444 ps. The figures rest on wires estimated from
placement.

Failing runs on bad inputs
--------------------------

Each check was run once on a damaged copy of one input in
``build/checks/bad/``. None of these copies is kept in the repository.

==================  ===================================================================================
Check               Input fed
==================  ===================================================================================
Scan                Bank netlist with ``SE`` of one chain flop
                    (``u_req_queue.g_entry[0].entry_request[48]``) tied to ``1'b0``
Four-state RTL      ``power_seq.sv`` with the reset of ``power_ready`` removed
Flat timing         Bank netlist cut off after 1.3 MB
Targets             Top database with ``u_bank3`` moved 5 um east
Power cut           Top netlist of the previous clock-tree database with the clamp of bank 0's
                    ``rsp_valid`` (``AND3x1`` ``_41484_``) held open by tying its other two inputs
                    to ``1'b1``
==================  ===================================================================================

They printed, in the same order:

.. code-block:: text

   SCAN chain 0: 2389 flops, 111 of 256 bits out as sent, inverted 1, 145 wrong, 0 unknown
   FAIL scan dict_bank: 1 of 2 chains shift as expected, exit status 0, see build/checks/bad/scan/dict_bank.log

   ERROR top control output unknown: tready 0 tvalid 0 tlast 0 tuser 0 ready x idle 1 at cycle 3
   FAIL xprop: ERROR top control output unknown: tready 0 tvalid 0 tlast 0 tuser 0 ready x idle 1 at cycle 3, ...

   flat timing func SS: no result, see build/checks/bad/flat_timing/func_SS.log
   Error: 171 build/checks/bad/dict_bank_truncated.v line 54054, syntax error
   FAIL flat timing: worst setup none ps, worst hold none ps over func and scan_shift at SS and FF

   FAIL channels between banks: u_bank0-u_bank1 10.00 um, u_bank1-u_bank2 10.00 um, u_bank2-u_bank3 15.00 um (at most 10 um)

   CUT pwr_iso_en rises at cycle 2688, after 2000 build beats
   unknown: dut.g_bank[0].u_bank_port.result_valid$_SDFF_PN0_ .IQN
   FAIL power cut: ERROR a top register is unknown at cycle 2691 (2448.810 ns), see build/checks/bad/power_cut/power_cut.log

The damaged clamp lets the forced bank output into ``result_valid`` at the
first edge after the cut, three cycles after ``pwr_iso_en`` rose. With the
clamp intact the same netlist passes. The current top netlist could not serve
here, since it fails at cycle 10 for its scan outputs.

Not run
-------

No SPEF exists yet, so flat timing and the clock insertion are without
extracted parasitics. The power cut and the scan shift are zero-delay runs
without SDF. The checks have not yet run on routed databases or on
``signoff``'s exported netlists, and the power cut and the top's scan shift
have not passed on the current top database.

Reruns on the routed bank
-------------------------

Later in the same working tree (after d5a1610), three checks ran again on
the routed bank (``build/dict_bank/final.odb``) and on the top's clock-tree
database of the outward register-file floorplan, with the bank views taken
from the bank's global-route database.

==============================  ========  ===============================================================
Check                           Result    Figure
==============================  ========  ===============================================================
Scan, bank (routed)             PASS      2 of 2 chains, 4,779 flops
Scan, top (clock tree)          PASS      10 of 10 chains, 23,895 flops, with the routed bank netlist
Targets                         FAIL      clock insertion across levels 70.7 ps (at most 30 ps); bank
                                          utilization 52.1%, channels 10.00 um, SLVT 5.7% bank, 6.4% top,
                                          5.9% whole design all pass
==============================  ========  ===============================================================

The top scan check now traces every chain port to one driver: the flow
renames a net that keeps a chain port's name after the port has moved off
it. The clock insertion miss comes from the top's tree, which was balanced
to the global-route bank views (168 ps of clock latency at SS) while the
routed bank's registers sit 243 ps behind its clock pin. Flat timing and the
power cut were not run again, because the top is not routed.

Routed netlists of both levels
------------------------------

All five checks ran on the netlists and SPEF that the whole sign-off runs
exported (``build/signoff/dict_bank`` for bank route run 3,
``build/signoff/id_dict`` for top run 4), with ``make own-checks``.

==============================  ========  ===============================================================
Check                           Result    Figure
==============================  ========  ===============================================================
Scan, bank                      PASS      2 of 2 chains, 4,779 flops
Scan, top                       PASS      10 of 10 chains, 23,895 flops
Four-state RTL                  PASS      1,061 cycles checked
Flat timing                     FAIL      worst setup -219.8 ps at SS, worst hold -67.6 ps at FF
Targets                         FAIL      clock insertion across levels 149.7 ps; channels between banks
                                          10.002 um; utilization 52.1%, SLVT 5.7% bank, 9.4% top, 6.9%
                                          whole design pass
Power cut                       PASS      400 cycles without VDD_DICT, 16,814 cycles checked; 12,288
                                          results matched the model in 16,823 cycles
==============================  ========  ===============================================================

The worst setup path in flat timing runs from ``scan_in[8]``, 420 um from
bank 3, to the first flop of the bank's chain; the worst hold path from a
top ``bank_port`` register (``req_key[42]``) to the bank's ``req_queue``,
whose registers the clock reaches about 150 ps after the top's. The top's
tree brings the bank ``clk`` pins in at 244 to 267 ps at SS, and the bank
adds 232 ps to its registers, against 349 ps at the top's registers. The tree
was balanced to the latency in the bank's views, ``min_clock_tree_path``
(88.7 ps at SS), which is far below the bank's own register insertion; the
balance should use the latter.

The channels are 10.002 um because the top's route stage moves each bank
east by 0.024 to 0.030 um onto the M5 tracks (runs/id_dict_route.rst, run 4).
Stepping the banks by 120.816 um, a whole number of M5 pitches, in the
floorplan would keep them on the tracks with 9.954 um channels.

Routed netlists of bank run 5 and top run 8
-------------------------------------------

The checks ran one by one with ``make`` on the netlists and SPEF that the
recorded whole sign-off runs exported (``build/signoff/dict_bank`` for bank
route run 5, ``build/signoff/id_dict`` for top run 8), from the working trees
between 687c93e and c6f6ddf, whose RTL, benches and check scripts are the
same. The four-state RTL run and the UPF check read no layout.

==============================  ========  ===============================================================
Check                           Result    Figure
==============================  ========  ===============================================================
Scan, bank                      PASS      2 of 2 chains, 4,779 flops
Scan, top                       PASS      10 of 10 chains, 23,895 flops
Four-state RTL                  PASS      1,061 cycles checked
Flat timing                     FAIL      worst setup -34.6 ps at SS, worst hold -30.3 ps at SS across a
                                          bank boundary (-13.5 ps at FF)
Targets                         FAIL      clock insertion across levels 57.6 ps (bank 3's registers
                                          early); channels 9.95 um, bank utilization 52.8%, SLVT 6.1%
                                          bank, 9.0% top, 7.0% whole design pass
Power cut                       PASS      400 cycles without VDD_DICT, 16,814 cycles checked; 12,288
                                          results matched the model in 16,823 cycles (31 minutes)
UPF                             FAIL      read_upf stops at line 3 of the bank's UPF (-include_scope)
==============================  ========  ===============================================================

The channels now pass, since the floorplan steps the banks by whole M5
pitches (runs/id_dict_route.rst, run 5 on). The clock insertion miss has
two parts: the top's tree was balanced to the 254.4 ps register latency of
the bank's global-route views, while the routed bank adds 234 ps with this
check's clock pin drive, and the tree brings the four bank pins in 32 ps
apart (224 to 256 ps at SS). Flat timing's worst hold is 13 ps worse than
sign-off's top-level figure; its paths were not read, so the difference is
not explained.

Routed netlists of bank run 5 and top run 9
-------------------------------------------

The checks that read the top's layout ran again with ``make`` on the netlist
and SPEF of top run 9's whole sign-off run (``build/signoff/id_dict``), with
bank route run 5's as before, from the working tree after 584968e. The bank
scan, the four-state RTL run and the UPF check read nothing that changed and
were not run again; their rows are the previous section's.

==============================  ========  ===============================================================
Check                           Result    Figure
==============================  ========  ===============================================================
Scan, bank                      PASS      previous section (bank run 5, not run again)
Scan, top                       PASS      10 of 10 chains, 23,895 flops
Four-state RTL                  PASS      previous section (not run again)
Flat timing                     FAIL      worst setup -9.0 ps at SS inside each bank (``probe_key[10]``
                                          to ``u_rsp_queue.stored[0][10]``, the bank's own miss); across a
                                          bank boundary setup +90.3 ps and hold +7.0 ps at SS, +6.7 ps at
                                          FF; worst hold +6.0 ps at FF
Targets                         PASS      clock insertion across levels 25.8 ps at FF (bank 2's
                                          registers late; 12.6 ps at SS); channels 9.95 um, bank
                                          utilization 52.8%, SLVT 6.1% bank, 7.8% top, 6.6% whole design
Power cut                       PASS      400 cycles without VDD_DICT, 16,814 cycles checked; 12,288
                                          results matched the model in 16,823 cycles (about 25 minutes)
UPF                             FAIL      previous section (not run again)
==============================  ========  ===============================================================

The top's tree was balanced to the routed bank's register latency (243.2 ps
behind the pin at SS), and the hold misses across the bank boundary of run 8
are gone. At SS the bank registers are 7.8 ps early (bank 0) to 12.6 ps late
(bank 2) against the top's mean of 450.3 ps; at FF all four are late, by 9.1
to 25.8 ps, since the balance is made at SS.

Own checks on bank run 8 and top run 10
---------------------------------------

Each check ran on its own make target after the whole sign-off runs of bank
run 8 and top run 10, with the netlists and parasitics that sign-off wrote
(``build/signoff/*/layout/final.v`` and ``parasitics``). The top scan and
power cut ran on the top netlist written from ``build/id_dict/final.odb`` by
``scripts/checks/write_netlist.tcl`` (``CHECK_TOP_NETLIST`` given on make's
command line), since they were started before the top's sign-off run had
written its own; both come from the same database.

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift (2,389 and 2,390 flops)
Scan, top           PASS     10 of 10 chains shift, 23,895 flops
Four-state RTL      PASS     no control output unknown in 1,061 cycles after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.1% of 97,333 cells,
                             clock insertion across levels 25.1 ps at SS (limit 30 ps)
Flat timing         FAIL     setup -35.8 ps at SS, hold -1.7 ps at FF across a bank boundary
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (37 min)
UPF                 FAIL     9 commands of the bank's file and 20 of the top's read by no tool;
                             what openroad and the check read agrees with the netlists; 27 of
                             27 broken cases fail as expected
==================  =======  ==================================================================

.. code-block:: text

   flat timing func SS: setup -35.8 ps, hold 1.1 ps (across a bank boundary 8.1 and 1.1)
   flat timing func FF: setup 118.3 ps, hold -1.7 ps (across a bank boundary 374.7 and -1.7)
   flat timing scan_shift SS: setup 4136.7 ps, hold 1.1 ps (across a bank boundary 9099.1 and 1.1)
   flat timing scan_shift FF: setup 4267.6 ps, hold -1.7 ps (across a bank boundary 9465.7 and -1.7)

The flat hold miss runs from bank 2's output registers (``sts_late[0]``,
``rsp_local_id[3]``) through the top's clamp gates to its bank port
registers. The top's sign-off, which times the banks by their Liberty views,
reads hold +3.2 ps there; flat timing loses 4 to 6 ps against the views, as
seen before, and the top's ECO repairs hold to 6 ps against the views. The
setup miss is the top's own input slice (signoff/pending, ``id_dict:slack``).

Own checks of the release run (bank route run 9, top run 11)
------------------------------------------------------------

Each check ran on its own make target in the release checkout, side by side,
once the whole sign-off runs had written their netlists and parasitics
(``build/signoff/*/layout/final.v`` and ``parasitics``); the release run's
``make signoff`` was stopped when it reached the same checks.

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops
Scan, top           PASS     10 of 10 chains shift, 23,895 flops, 256 bits through each
Four-state RTL      PASS     no control output unknown in 1,061 cycles after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.2% of 97,351 cells,
                             clock insertion across levels 17.9 ps (limit 30 ps)
Flat timing         FAIL     setup -3.1 ps at SS across a bank boundary; hold -5.0 ps on the
                             top's input paths; hold across a bank boundary +10.9 ps at FF
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (47 min)
UPF                 FAIL     9 commands of the bank's file and 20 of the top's read by no tool;
                             what openroad and the check read agrees with the netlists; 27 of
                             27 broken cases fail as expected
==================  =======  ==================================================================

.. code-block:: text

   flat timing func SS: setup -3.1 ps, hold 1.6 ps (across a bank boundary -3.1 and 14.5)
   flat timing func FF: setup 140.0 ps, hold 4.3 ps (across a bank boundary 379.2 and 10.9)
   flat timing scan_shift SS: setup 4148.2 ps, hold -5.0 ps (across a bank boundary 9087.9 and 14.5)
   flat timing scan_shift FF: setup 4256.6 ps, hold -2.4 ps (across a bank boundary 9470.2 and 10.9)

The setup miss across the boundary runs from the top's ``bank_rst_n``
register into bank 0's synchronous-reset flops (``u_req_queue.fill[2]``,
``u_rsp_queue.unclaimed[0]``). The hold misses are the top's input paths
from ``s_axis_tdata`` into the input slice (``u_stream_in.spare_data[90]``,
``beat_key[24]``, ``base_value[5]``), whose leaves the ECO delayed for setup
(signoff/pending, ``id_dict:slack``). The hold miss of run 10 across the bank
boundary is gone.

Own checks of bank route run 10 and top run 12b
-----------------------------------------------

Each check ran on its own make target in the build folder of bank run 10 and
top run 12b. The scan check of the top and the power cut read the top's
netlist written from its final database (``CHECK_TOP_NETLIST=
build/checks/netlists/id_dict.v``), since the top's sign-off run was writing
its own folder at the time; the bank's checks, flat timing and the targets
read the netlists and parasitics of the sign-off runs.

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops
Scan, top           PASS     10 of 10 chains shift, 23,895 flops
Four-state RTL      PASS     no control output of the top or a bank unknown in 1,061 cycles
                             after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.3% of 97,563 cells,
                             clock insertion across levels 15.4 ps (limit 30 ps)
Flat timing         PASS     setup +4.3 ps, hold +3.8 ps over func and scan_shift at SS and
                             FF; across a bank boundary setup +50.5 ps (release 1.0: -3.1 ps)
                             and hold +12.3 ps at FF
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (65 min, beside the sign-off
                             runs)
UPF                 FAIL     9 commands of the bank's file and 20 of the top's read by no tool;
                             what openroad and the check read agrees with the netlists; every
                             broken case fails as expected
==================  =======  ==================================================================

.. code-block:: text

   flat timing func SS: setup 4.3 ps, hold 10.0 ps (across a bank boundary 50.5 and 33.4)
   flat timing func FF: setup 146.4 ps, hold 5.5 ps (across a bank boundary 396.6 and 12.3)
   flat timing scan_shift SS: setup 4149.3 ps, hold 3.8 ps (across a bank boundary 9141.5 and 33.4)
   flat timing scan_shift FF: setup 4269.3 ps, hold 5.5 ps (across a bank boundary 9487.6 and 12.3)
   PASS flat timing: worst setup 4.3 ps, worst hold 3.8 ps over func and scan_shift at SS and FF

The flat timing ran on the top's netlist and parasitics of its first whole
sign-off run on run 12b, and the bank's of bank run 10; the repeated sign-off
runs read the same databases.

Own checks of bank route run 11 and top run 13
----------------------------------------------

Each check ran on its own make target in the clean-checkout build, by hand,
beside the ``make -j3 signoff`` whose own-check step runs them one after
another: ``make CHECKS=build/checks_hand CHECK_TOP_NETLIST=
build/checks_hand/netlists/id_dict.v CHECK_BANK_NETLIST=
build/checks_hand/netlists/dict_bank.v TARGET``, with the netlists written
from the final databases of both levels. Flat timing and the targets read the
parasitics of the two sign-off runs (``build/signoff/*/parasitics``).

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops (156 s)
Scan, top           PASS     10 of 10 chains shift, 23,895 flops (937 s)
Four-state RTL      PASS     no control output of the top or a bank unknown in 1,061 cycles
                             after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.0% of 97,310 cells,
                             clock insertion across levels 28.2 ps (limit 30 ps; run 12b:
                             15.4 ps), banks 2 and 3 early at SS
Flat timing         PASS     setup +8.2 ps, hold +4.4 ps over func and scan_shift at SS and
                             FF; across a bank boundary setup +60.8 ps and hold +5.2 ps at FF
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (58 min, beside the sign-off
                             runs)
UPF                 FAIL     9 commands of the bank's file and 20 of the top's read by no tool;
                             what openroad and the check read agrees with the netlists; every
                             broken case fails as expected
==================  =======  ==================================================================

.. code-block:: text

   flat timing func SS: setup 8.2 ps, hold 4.4 ps (across a bank boundary 60.8 and 12.8)
   flat timing func FF: setup 131.5 ps, hold 5.2 ps (across a bank boundary 378.5 and 5.2)
   flat timing scan_shift SS: setup 4161.3 ps, hold 4.7 ps (across a bank boundary 9151.8 and 12.8)
   flat timing scan_shift FF: setup 4283.1 ps, hold 5.2 ps (across a bank boundary 9469.5 and 5.2)
   PASS flat timing: worst setup 8.2 ps, worst hold 4.4 ps over func and scan_shift at SS and FF

   SS u_bank2: 191.4 + 236.7 - 456.3 = -28.2 ps
   pass clock insertion across levels: largest difference 28.2 ps (at most 30 ps)

Flat timing's worst hold, +4.4 ps at SS in ``func``, lies under both
sign-off runs' SS figures (bank +23.6 ps, top +20.4 ps); its path was not read
for this record. Across a bank boundary hold is +5.2 ps at FF (run 12b:
+12.3 ps).

The own-check step of the ``make -j3 signoff`` itself, on the sign-off runs'
netlists and parasitics, ended later with the same lines: scan (both
levels), four-state, flat timing (setup +8.2 ps, hold +4.4 ps), targets and
the power cut pass, the UPF check fails on the same commands, and the make
ends with ``signoff failed: own-checks``.

Own checks of bank route run 12 and top run 14
----------------------------------------------

The own-check step of the uninterrupted ``make -j3 signoff`` of commit
9b495d8 (runs/runs.rst), on the netlists and parasitics of the two sign-off
runs (``build/signoff/*/layout/final.v``, ``build/signoff/*/parasitics``),
the checks side by side within make's three job slots, from 10:46 to 11:43
UTC.

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops
Scan, top           PASS     10 of 10 chains shift, 23,895 flops
Four-state RTL      PASS     no control output of the top or a bank unknown in 1,061 cycles
                             after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.3% of 97,563 cells,
                             clock insertion across levels 12.2 ps (limit 30 ps; run 13:
                             28.2 ps)
Flat timing         PASS     setup +6.0 ps, hold +2.0 ps over func and scan_shift at SS and
                             FF; across a bank boundary setup +47.9 ps and hold +11.2 ps at FF
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (53 min)
UPF                 FAIL     9 commands of the bank's file and 20 of the top's read by no tool;
                             what openroad and the check read agrees with the netlists; every
                             broken case fails as expected
==================  =======  ==================================================================

.. code-block:: text

   flat timing func SS: setup 6.0 ps, hold 4.7 ps (across a bank boundary 47.9 and 30.6)
   flat timing func FF: setup 146.0 ps, hold 5.4 ps (across a bank boundary 394.9 and 11.2)
   flat timing scan_shift SS: setup 4154.4 ps, hold 2.0 ps (across a bank boundary 9138.9 and 30.6)
   flat timing scan_shift FF: setup 4270.4 ps, hold 5.6 ps (across a bank boundary 9485.9 and 11.2)
   PASS flat timing: worst setup 6.0 ps, worst hold 2.0 ps over func and scan_shift at SS and FF

   own checks failed: see the FAIL lines and make's errors above
   signoff failed: own-checks

Flat timing's worst hold, +2.0 ps in ``scan_shift`` at SS, is ``scan_in[0]``
into the first flop of a chain, ``u_stream_in.spare_data[16]`` (SI): in the
flat session the input's budget starts the data at 412.4 ps, and the flop's
clock arrives at 487.6 ps, 36.6 ps after the top's register mean at SS
(451.0 ps, top run 14's final stage). Sign-off's reading of the same path at
TT is +9.8 ps; its SS reading of that path was not looked up for this record.

The release build of 086e37d
----------------------------

The own-check step of release 1.1's ``make -j3 signoff`` (bank route run
13, top run 15; runs/runs.rst), on the netlists and parasitics of its two
sign-off runs, side by side within make's three job slots, from 19:30 to
20:07 UTC. The hand-off SDC check ran earlier in the same make, as part of
``make handoff``.

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops
Scan, top           PASS     10 of 10 chains shift, 23,895 flops
Four-state RTL      PASS     no control output of the top or a bank unknown in 1,061 cycles
                             after reset
Targets             FAIL     utilization 52.8%, channels 9.95 um, SLVT 6.9% of 97,339 cells
                             pass; clock insertion across levels 31.2 ps at SS (limit 30 ps;
                             run 14: 12.2 ps)
Flat timing         PASS     setup +5.7 ps, hold +2.3 ps over func and scan_shift at SS and
                             FF; across a bank boundary setup +6.1 ps at SS and hold +13.4 ps
                             at FF
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, then 12,288 workload results
                             matched the model in 13,713 cycles (35 min)
UPF                 PASS     openroad read 1 of the bank file's commands and 4 of the top's,
                             the check one more; the own reader parsed all 10 and 25 against
                             the final layouts: 66,218 bank and 115,072 top instances on their
                             domains' primary supplies, 268 isolated outputs clamped on
                             always-on supplies, 2 power states; all 42 broken cases fail
Hand-off SDC        PASS     both levels and modes, port delays within 0.05 ps of the
                             project's SDC, ``check_setup`` clean; all 4 broken cases fail
==================  =======  ==================================================================

.. code-block:: text

   SS u_bank0: 205.0 + 227.0 - 461.0 = -29.0 ps
   SS u_bank1: 202.8 + 227.0 - 461.0 = -31.2 ps
   SS u_bank2: 210.5 + 227.0 - 461.0 = -23.5 ps
   SS u_bank3: 205.1 + 227.0 - 461.0 = -28.9 ps
   FF u_bank0: 127.1 + 133.1 - 265.1 = -5.0 ps
   FAIL clock insertion across levels: largest difference 31.2 ps (at most 30 ps; ...)
   flat timing func SS: setup 5.7 ps, hold 3.8 ps (across a bank boundary 6.1 and 25.8)
   flat timing func FF: setup 155.6 ps, hold 2.3 ps (across a bank boundary 308.6 and 13.4)
   flat timing scan_shift SS: setup 2504.1 ps, hold 15.2 ps (across a bank boundary 9097.1 and 25.8)
   flat timing scan_shift FF: setup 3621.9 ps, hold 2.8 ps (across a bank boundary 9399.6 and 13.4)
   own checks failed: see the FAIL lines and make's errors above
   signoff failed: id_dict own-checks

The targets miss comes from the top's clock balance, which left the banks'
registers early by the drift that routing added (runs/id_dict_route.rst,
Run 15; Design review F38). The setup across a bank boundary fell from
+47.9 ps (run 14) to +6.1 ps at SS with the same skew. The scan shift
figures are the first with the gated registers clocked in the flow's timing
(constraints/scan_enable.tcl). Flat timing's shift hold at SS is +15.2 ps
(run 14: +2.0 ps on ``scan_in[0]``), and its worst hold is now +2.3 ps in
``func`` at FF.

The release build of 4161f76
----------------------------

The own-check step of release 1.1's ``make -j3 signoff`` of commit 4161f76
(bank route run 14, top run 17; runs/runs.rst), on the netlists and
parasitics of its two sign-off runs, side by side within make's three job
slots, from 01:16 to 01:57 UTC. The hand-off SDC check ran earlier in the
same make, as part of ``make handoff``. The make ended with "own checks:
all passed".

==================  =======  ==================================================================
Check               Result   Figure
==================  =======  ==================================================================
Scan, bank          PASS     2 of 2 chains shift, 4,779 flops
Scan, top           PASS     10 of 10 chains shift, 23,895 flops
Four-state RTL      PASS     no control output of the top or a bank unknown in 1,061 cycles
                             after reset
Targets             PASS     utilization 52.8%, channels 9.95 um, SLVT 7.0% of 97,154 cells;
                             clock insertion across levels 15.0 ps at SS (limit 30 ps; run
                             15: 31.2 ps)
Flat timing         PASS     setup +9.2 ps, hold +4.3 ps over func and scan_shift at SS and
                             FF; across a bank boundary setup +42.4 ps at SS and hold +9.5 ps
                             at FF (run 16: -3.7 ps at SS)
Power cut           PASS     2 cuts (build and rewrite pass), no top register or output unknown
                             in 800 cycles without VDD_DICT, pwr_dict_ready 282 cycles after
                             pwr_iso_en fell both times, then 12,288 workload results matched
                             the model in 13,713 cycles
UPF                 PASS     openroad read 1 of the bank file's commands and 4 of the top's,
                             the check one more; the own reader parsed all 10 and 25 against
                             the final layouts: 66,218 bank and 114,791 top instances on their
                             domains' primary supplies, 268 isolated outputs clamped on
                             always-on supplies, 2 power states; all 42 broken cases fail
Hand-off SDC        PASS     both levels and modes, port delays within 0.05 ps of the
                             project's SDC (largest difference 0.000 ps), ``check_setup``
                             clean; all 4 broken cases fail
==================  =======  ==================================================================

.. code-block:: text

   SS u_bank0: 209.7 + 227.0 - 440.2 = -3.6 ps
   SS u_bank1: 207.8 + 227.0 - 440.2 = -5.5 ps
   SS u_bank2: 199.1 + 227.0 - 440.2 = -14.1 ps
   SS u_bank3: 198.3 + 227.0 - 440.2 = -15.0 ps
   FF u_bank0: 131.2 + 133.1 - 252.5 = +11.9 ps
   FF u_bank3: 121.2 + 133.1 - 252.5 = +1.8 ps
   pass clock insertion across levels: largest difference 15.0 ps (at most 30 ps; ...)
   flat timing func SS: setup 9.2 ps, hold 10.8 ps (across a bank boundary 42.4 and 19.7)
   flat timing func FF: setup 147.1 ps, hold 4.5 ps (across a bank boundary 321.4 and 9.5)
   flat timing scan_shift SS: setup 2509.8 ps, hold 13.7 ps (across a bank boundary 9133.4 and 19.7)
   flat timing scan_shift FF: setup 3623.6 ps, hold 4.3 ps (across a bank boundary 9412.4 and 9.5)
   PASS flat timing: worst setup 9.2 ps, worst hold 4.3 ps over func and scan_shift at SS and FF

The boundary's hold rose from -3.7 ps in top run 16 to +19.7 ps at SS and
+9.5 ps at FF, with the top SDCs' early derate on the bank views (Design
review F39). The worst flat hold, +4.3 ps at FF in shift, lies inside the
top's input slice.
