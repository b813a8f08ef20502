Runs
====

The five trial rows were rebuilt from a clean checkout of commit ea0ecb6 (the
bank rows were identical to the first run of the same inputs). Runs at a
fixed thread count do not always repeat exactly: from bank run 11 on, the
clock tree stage's mirroring has given two different databases from one
placement database (Design review F33). Later rows name their source in their
records.

One row for each run that decided something. Slack is setup at the SS corner
(0.63 V, 100 C) with ideal clocks unless the stage is the clock tree, hold is
at the FF corner. Routing, overflow and DRC columns stay empty until the
levels are routed. Area is the placer's design area (cells and macros, the banks at the top)
with its utilization.

=====================  =========  ===============  ==========  ===========  =========  ========  ======  ===========  ===========
Run                    Level      Stage reached    WNS (ps)    TNS (ps)     Hold (ps)  Overflow  DRC     Cells        Area (um2)
=====================  =========  ===============  ==========  ===========  =========  ========  ======  ===========  ===========
bank_place_trial       dict_bank  global place     -164.2      -7,358       n/a        n/a       n/a     14,186       n/a
bank_place_trial       dict_bank  detailed place   -0.9        -0.9         -11.5      n/a       n/a     14,185       9,842 (51%)
bank_place_trial       dict_bank  clock tree       +1.7        0            +1.0       n/a       n/a     17,892       52.9% util.
top_place_trial        id_dict    global place     -167.8      -17,715      n/a        n/a       n/a     n/a          n/a
top_place_trial        id_dict    detailed place   -12.3       -228         -6.8       n/a       n/a     26,580       85,830 (79%)
dict_bank_route (1)    dict_bank  global route     +0.3        0            +6.1       0         n/a     18,965       10,331 (53%)
dict_bank_route (1)    dict_bank  detailed route   n/a         n/a          n/a        n/a       7,741   18,965       stopped
dict_bank_route (2)    dict_bank  global route     -32.4       -362         +8.0       0         n/a     15,721       n/a
dict_bank_route (2)    dict_bank  routed, final    -31.9       -459         +3.5       n/a       8,029   15,721       10,098 (52%)
id_dict_route (1)      id_dict    clock tree       -28.1       -29.7        +6.2       n/a       n/a     28,721       86,100 (79%)
id_dict_route (1)      id_dict    global route     -1,577.7    -226,790     -314.0     0         n/a     35,689       86,600 (79%)
id_dict_route (2)      id_dict    global route     -2,941.7    -456,516     n/a        0         n/a     28,979       n/a
id_dict_route (3)      id_dict    global route     -111.3      -60,935      n/a        0         n/a     28,716       n/a
dict_bank_route (3)    dict_bank  detailed route   -30.1       -372         +3.5       n/a       37      15,721       10,098 (52%)
id_dict_route (4)      id_dict    clock tree       +0.3        0            +7.3       n/a       n/a     28,572       n/a
id_dict_route (4)      id_dict    global route     -78.1       -16,843      -22.5      0         n/a     n/a          n/a
id_dict_route (4)      id_dict    routed, final    -106.6      -47,858      -20.1      n/a       13,413  29,867       86,198 (79%)
dict_bank_route (3)    dict_bank  ECO trial        -2.3        -4           +6.3       n/a       245     n/a          n/a
dict_bank_route (3)    dict_bank  ECO, final       -3.3        -7           +3.5       n/a       30      n/a          n/a
id_dict_route (5)      id_dict    clock tree       -70.3       -144         +9.2       n/a       n/a     28,440       86,075 (79%)
id_dict_route (5)      id_dict    global route     -211.6      -1,857       -114.1     stopped   n/a     31,843       n/a
dict_bank_route (4)    dict_bank  clock tree       +4.8        0            +3.8       n/a       n/a     15,580       10,075 (52%)
dict_bank_route (4)    dict_bank  global route     +0.4        0            +8.1       0         n/a     15,899       10,114 (52%)
dict_bank_route (4)    dict_bank  detailed route   -14.1       -141         -9.3       n/a       119     n/a          n/a
dict_bank_route (4)    dict_bank  ECO, final       -23.1       -102         +2.9       n/a       38      15,915       10,043 (52%)
id_dict_route (6)      id_dict    clock tree       -138.6      -262         +9.6       n/a       n/a     28,587       86,092 (79%)
id_dict_route (6)      id_dict    global route     -164.3      -353         +8.0       0         n/a     n/a          n/a
id_dict_route (6)      id_dict    detailed route   -150.8      -3,558       n/a        n/a       82      n/a          n/a
id_dict_route (7)      id_dict    clock tree       +0.1        0            +9.0       n/a       n/a     28,800       86,118
id_dict_route (7)      id_dict    global route     -82.9       -1,810       +8.1       0         n/a     29,525       n/a
id_dict_route (7)      id_dict    detailed route   -59.5       -1,030       n/a        n/a       790     n/a          n/a
dict_bank_route (5)    dict_bank  clock tree       +1.9        0            +5.4       n/a       n/a     n/a          n/a
dict_bank_route (5)    dict_bank  global route     +0.1        0            +7.4       0         n/a     17,121       n/a
dict_bank_route (5)    dict_bank  detailed route   -23.8       -436         +5.0       n/a       44      n/a          n/a
dict_bank_route (5)    dict_bank  ECO, final       -9.0        -72          +5.1       n/a       307     17,139       10,228 (53%)
id_dict_route (8)      id_dict    clock tree       -3.3        -12          +4.7       n/a       n/a     28,843       86,120 (79%)
id_dict_route (8)      id_dict    global route     -43.7       -1,200       +8.1       0         n/a     29,071       n/a
id_dict_route (8)      id_dict    detailed route   -51.2       -11,250      -1.7       n/a       1,271   n/a          n/a
id_dict_route (8)      id_dict    ECO, final       -47.9       -5,071       +1.8       n/a       2,444   29,140       86,158 (79%)
id_dict_route (9)      id_dict    clock tree       +1.1        0            +8.2       n/a       n/a     29,184       86,154 (79%)
id_dict_route (9)      id_dict    global route     -2.5        -3           +8.0       0         n/a     29,316       86,177 (79%)
id_dict_route (9)      id_dict    detailed route   -38.6       -313         +2.6       n/a       3       29,316       86,177 (79%)
id_dict_route (9)      id_dict    ECO, final       -7.4        -58          +6.0       n/a       2       29,376       86,184 (79%)
dict_bank_route (5t)   dict_bank  detailed route   -23.7       -436         n/a        n/a       4       n/a          n/a
dict_bank_route (5t)   dict_bank  ECO trial        -9.0        -54          n/a        n/a       235     n/a          10,228 (53%)
dict_bank_route (5t)   dict_bank  ECO trial 2      -8.7        -58          +3.9       n/a       4       n/a          10,228 (53%)
dict_bank_route (6)    dict_bank  global route     +20.1       0            +7.7       0         n/a     n/a          n/a
dict_bank_route (6)    dict_bank  detailed route   +11.6       0            +1.8       n/a       1       n/a          n/a
dict_bank_route (6)    dict_bank  ECO, final       +11.6       0            +6.7       n/a       1       17,027       10,217 (53%)
dict_bank_route (7)    dict_bank  global route     +24.1       0            +8.2       0         n/a     n/a          n/a
dict_bank_route (7)    dict_bank  detailed route   +9.0        0            -6.3       n/a       0       n/a          n/a
dict_bank_route (7)    dict_bank  ECO, final       +9.6        0            +6.4       n/a       0       n/a          n/a
dict_bank_route (8)    dict_bank  ECO, final       +9.6        0            +6.4       n/a       0       17,036       10,221 (53%)
id_dict_route (10)     id_dict    clock tree       -0.2        -0.2         n/a        n/a       n/a     28,965       n/a
id_dict_route (10)     id_dict    global route     -40.3       -1,287       n/a        0         n/a     29,111       86,173 (79%)
id_dict_route (10)     id_dict    detailed route   -30.1       -608         -1.5       n/a       1       29,111       86,173 (79%)
id_dict_route (10)     id_dict    ECO, final       -45.8       -252         +3.2       n/a       754     29,189       86,180 (79%)
dict_bank_route (9)    dict_bank  global route     +23.4       0            +7.9       0         n/a     n/a          10,182 (53%)
dict_bank_route (9)    dict_bank  detailed route   +15.2       0            +3.5       n/a       0       n/a          n/a
dict_bank_route (9)    dict_bank  ECO, final       +15.8       0            -2.2       n/a       0       17,070       10,226 (53%)
id_dict_route (11)     id_dict    clock tree       -12.4       -81          +9.1       n/a       n/a     28,912       86,149 (79%)
id_dict_route (11)     id_dict    global route     -35.1       -1,731       +8.3       0         n/a     n/a          86,149 (79%)
id_dict_route (11)     id_dict    detailed route   -30.3       -814         -1.9       n/a       0       n/a          n/a
id_dict_route (11)     id_dict    ECO, final       -1.0        -1           -5.6       n/a       38      29,071       86,149 (79%)
dict_bank_route (10)   dict_bank  closing ECO      +15.8       0            +5.9       n/a       0       17,072       10,226 (53%)
id_dict_route (12)     id_dict    clock tree       -12.4       -81          n/a        n/a       n/a     28,916       86,149 (79%)
id_dict_route (12)     id_dict    global route     -56.1       -3,773       n/a        0         n/a     29,145       86,182 (79%)
id_dict_route (12)     id_dict    detailed route   -42.7       -2,206       n/a        n/a       4       29,145       86,182 (79%)
id_dict_route (12)     id_dict    ECO              -27.2       n/a          -17.4      n/a       1       n/a          n/a
id_dict_route (12)     id_dict    closing ECO      -7.7        -8           +4.2       n/a       0       29,365       86,202 (79%)
id_dict_route (12b)    id_dict    ECO              -27.2       n/a          -4.8       n/a       2       n/a          n/a
id_dict_route (12b)    id_dict    closing ECO      +4.3        0            +4.0       n/a       0       29,275       86,202 (79%)
dict_bank_route (11)   dict_bank  clock tree       +0.4        0            +4.2       n/a       n/a     16,743       10,182 (53%)
dict_bank_route (11)   dict_bank  global route     +24.1       0            +8.2       0         n/a     16,906       10,212 (53%)
dict_bank_route (11)   dict_bank  detailed route   +9.0        0            -6.3       n/a       0       16,906       10,212 (53%)
dict_bank_route (11)   dict_bank  ECO              +9.2        0            +6.4       n/a       0       17,040       10,222 (53%)
dict_bank_route (11)   dict_bank  closing ECO      +9.2        0            +6.4       n/a       0       17,040       10,222 (53%)
id_dict_route (13)     id_dict    clock tree       +0.5        0            +9.2       n/a       n/a     28,912       86,143 (79%)
id_dict_route (13)     id_dict    global route     -23.8       -824         +8.0       0         n/a     29,098       86,166 (79%)
id_dict_route (13)     id_dict    detailed route   -38.4       -1,281       -1.6       n/a       0       29,098       86,166 (79%)
id_dict_route (13)     id_dict    ECO              -19.9       n/a          +6.1       n/a       674*    29,150       86,172 (79%)
id_dict_route (13)     id_dict    closing ECO      +0.5        0            +6.0       n/a       0       29,150       86,172 (79%)
dict_bank_route (12)   dict_bank  clock tree       +0.4        0            +4.2       n/a       n/a     16,743       10,182 (53%)
dict_bank_route (12)   dict_bank  global route     +23.4       0            +7.9       0         n/a     17,049       10,224 (53%)
dict_bank_route (12)   dict_bank  detailed route   +15.2       0            +3.5       n/a       0       17,049       10,224 (53%)
dict_bank_route (12)   dict_bank  ECO              +15.8       0            -2.2       n/a       0       17,070       10,226 (53%)
dict_bank_route (12)   dict_bank  closing ECO      +15.8       0            +5.0       n/a       0       17,072       10,226 (53%)
id_dict_route (14)     id_dict    clock tree       -12.4       -81          +9.1       n/a       n/a     28,916       86,149 (79%)
id_dict_route (14)     id_dict    global route     -56.2       -3,991       +8.1       0         n/a     29,144       86,182 (79%)
id_dict_route (14)     id_dict    detailed route   -38.3       -1,928       +0.6       n/a       0       29,144       86,182 (79%)
id_dict_route (14)     id_dict    ECO              -24.1       n/a          -4.5       n/a       0       29,237       86,192 (79%)
id_dict_route (14)     id_dict    closing ECO      +6.0        0            +4.1       n/a       0       29,275       86,195 (79%)
dict_bank_route (13)   dict_bank  clock tree       +2.7        0            +4.1       n/a       n/a     16,752       10,184 (53%)
dict_bank_route (13)   dict_bank  global route     +25.3       0            +8.1       0         n/a     16,920       10,215 (53%)
dict_bank_route (13)   dict_bank  detailed route   +2.6        0            -20.5      n/a       0       16,920       10,215 (53%)
dict_bank_route (13)   dict_bank  ECO              +3.6        0            +4.7       n/a       0       16,986       10,220 (53%)
dict_bank_route (13)   dict_bank  closing ECO      +17.8       0            +4.7       n/a       0       16,986       10,220 (53%)
id_dict_route (15)     id_dict    clock tree       -42.8       -5,185       +9.4       n/a       n/a     29,043       86,159 (79%)
id_dict_route (15)     id_dict    global route     -30.1       -657         +8.0       0         n/a     29,326       86,191 (79%)
id_dict_route (15)     id_dict    detailed route   -27.6       -869         -1.6       n/a       1       29,326       86,191 (79%)
id_dict_route (15)     id_dict    ECO              +1.1        n/a          -0.1       n/a       1       29,390       86,198 (79%)
id_dict_route (15)     id_dict    closing ECO      +5.8        0            +4.1       n/a       1       29,395       86,198 (79%)
id_dict_route (16)     id_dict    clock tree       -40.0       -4,420       +9.4       n/a       n/a     29,005       86,156 (79%)
id_dict_route (16)     id_dict    global route     -25.3       -380         +8.0       0         n/a     29,147       86,176 (79%)
id_dict_route (16)     id_dict    detailed route   -24.9       -741         -1.0       n/a       0       29,147       86,176 (79%)
id_dict_route (16)     id_dict    ECO              -11.4       n/a          -1.9       n/a       0       29,225       86,185 (79%)
id_dict_route (16)     id_dict    closing ECO      +8.1        0            +2.9       n/a       0       29,236       86,186 (79%)
dict_bank_route (14)   dict_bank  clock tree       +2.7        0            +4.1       n/a       n/a     16,752       10,184 (53%)
dict_bank_route (14)   dict_bank  global route     +25.3       0            +8.1       0         n/a     16,920       10,215 (53%)
dict_bank_route (14)   dict_bank  detailed route   +2.6        0            -20.5      n/a       0       16,920       10,215 (53%)
dict_bank_route (14)   dict_bank  ECO              +3.6        0            +4.7       n/a       0       16,986       10,220 (53%)
dict_bank_route (14)   dict_bank  closing ECO      +17.8       0            +4.7       n/a       0       16,986       10,220 (53%)
id_dict_route (17)     id_dict    clock tree       -40.0       -4,420       +9.4       n/a       n/a     29,005       86,156 (79%)
id_dict_route (17)     id_dict    global route     -25.3       -329         +8.0       0         n/a     29,132       86,175 (79%)
id_dict_route (17)     id_dict    detailed route   -27.1       -920         -0.0       n/a       0       29,132       86,175 (79%)
id_dict_route (17)     id_dict    ECO              -19.9       n/a          -1.6       n/a       0       29,204       86,183 (79%)
id_dict_route (17)     id_dict    closing ECO      +7.1        0            +2.6       n/a       0       29,210       86,183 (79%)
dict_bank_route (15)   dict_bank  clock tree       +2.7        0            +4.1       n/a       n/a     16,752       10,184 (53%)
dict_bank_route (15)   dict_bank  global route     +25.3       0            +8.1       0         n/a     16,920       10,215 (53%)
dict_bank_route (15)   dict_bank  detailed route   +2.6        0            -20.5      n/a       0       16,920       10,215 (53%)
dict_bank_route (15)   dict_bank  ECO              +3.6        0            +4.7       n/a       0       16,986       10,220 (53%)
dict_bank_route (15)   dict_bank  closing ECO      +17.8       0            +4.7       n/a       0       16,986       10,220 (53%)
id_dict_route (18)     id_dict    clock tree       -11.9       -346         +9.0       n/a       n/a     29,406       86,181 (79%)
id_dict_route (18)     id_dict    global route     -9.5        -99          +8.2       0         n/a     29,598       86,202 (79%)
id_dict_route (18)     id_dict    detailed route   -13.1       -182         +4.6       n/a       0       29,598       86,202 (79%)
id_dict_route (18)     id_dict    ECO              -7.8        n/a          +5.6       n/a       0       29,658       86,210 (79%)
id_dict_route (18)     id_dict    closing ECO      +7.3        0            +5.0       n/a       0       29,676       86,211 (79%)
id_dict_route (19)     id_dict    clock tree       -12.4       -364         +9.1       n/a       n/a     29,401       86,180 (79%)
id_dict_route (19)     id_dict    global route     -10.0       -122         +8.2       0         n/a     29,598       86,203 (79%)
id_dict_route (19)     id_dict    detailed route   -19.9       -522         +5.0       n/a       0       29,598       86,203 (79%)
id_dict_route (19)     id_dict    ECO              -6.2        n/a          +6.3       n/a       1,042*  29,653       86,210 (79%)
id_dict_route (19)     id_dict    closing ECO      +7.1        0            +4.3       n/a       0       29,671       86,212 (79%)
dict_bank_route (16)   dict_bank  clock tree       +2.7        0            +4.1       n/a       n/a     16,752       10,184 (53%)
dict_bank_route (16)   dict_bank  global route     +25.3       0            +8.1       0         n/a     16,920       10,215 (53%)
dict_bank_route (16)   dict_bank  detailed route   +2.6        0            -20.5      n/a       0       16,920       10,215 (53%)
dict_bank_route (16)   dict_bank  ECO              +3.6        0            +4.7       n/a       0       16,986       10,220 (53%)
dict_bank_route (16)   dict_bank  closing ECO      +17.8       0            +4.7       n/a       0       16,986       10,220 (53%)
id_dict_route (20)     id_dict    clock tree       -12.4       -364         +9.1       n/a       n/a     29,401       86,180 (79%)
id_dict_route (20)     id_dict    global route     -10.0       -122         +8.2       0         n/a     29,598       86,203 (79%)
id_dict_route (20)     id_dict    detailed route   -20.1       -589         +4.4       n/a       0       29,598       86,203 (79%)
id_dict_route (20)     id_dict    ECO              -6.6        n/a          +4.6       n/a       0       29,658       86,211 (79%)
id_dict_route (20)     id_dict    closing ECO      +5.8        0            +4.0       n/a       13      29,677       86,212 (79%)
id_dict_route (20)     id_dict    final            +5.8        0            +3.7       n/a       0       29,677       86,212 (79%)
=====================  =========  ===============  ==========  ===========  =========  ========  ======  ===========  ===========

The ECO rows of bank runs 6 to 9 and top runs 10 and 11, and the closing ECO
rows, give sign-off's setup and hold and the router's own marker count (sign-off's routing check found no
marker on bank run 9 or top run 11). Bank run 9 and top run 11 are the
release run (commit 07b4873's flow, runs/dict_bank_route.rst and
runs/id_dict_route.rst); bank run 10 is run 9 with the closing ECO stage
(Design review F28) after its ECO; top run 12's and 12b's ECO rows give the closing
ECO's per-corner reading of the ECO's database, as sign-off times it, and
their closing ECO rows sign-off's own figures (bank run 10 and top run 12b:
SIGNOFF PASS); top run 10's router reported 754 after its
ECO, where sign-off's check finds one (the flow's own final extraction read
-65.0 ps of setup). The rows marked (5t) are the trial of runs/dict_bank_route.rst: bank run 5's
global route routed again with sixteen router passes, in a scratch build.
Hold before the clock tree is read with ideal clocks and is repaired at the
clock tree stage. Global-route rows of the top marked n/a for hold stopped
before repair. Bank run 11 and top run 13 are the clean-checkout run
(runs/dict_bank_route.rst, runs/id_dict_route.rst); their ECO and closing ECO
rows are read as for run 12b. The top ECO's marker count (674*) is the router's
own report in the stage's session; a fresh session's router found no marker
in the same database (runs/id_dict_route.rst, Run 13). Bank run 12 and top run 14
are the uninterrupted clean-checkout run of commit 9b495d8, one ``make -j3
signoff`` started once (runs/dict_bank_route.rst, Run 12; runs/id_dict_route.rst,
Run 14); their rows are read as for run 12b. Bank run 13 and top run 15 are
the release build of commit 086e37d (release 1.1), one ``make -j3 signoff``
from a fresh clone with an empty build folder, and their rows are read as for
run 12b; from these runs on, the clock tree stage's row is read in the
session that mirrors the cells (flow/common/mirror.tcl), and the top's ECO and
closing ECO rows keep the one router marker that sign-off's routing check
also finds (runs/id_dict_route.rst, Run 15). Top run 16 is a trial of the
changes made after the release build, on a copy of its build folder with the
bank kept (runs/id_dict_route.rst, Run 16). Bank run 14 and top run 17 are the
release build of commit 4161f76 (release 1.1), made as runs 13 and 15; the
bank's databases are byte for byte run 13's, so its rows repeat. Bank run 15
and top run 18 are the build of release 1.2 on a new machine with an empty
build folder, the bank at commit 6742d1f and the top at 3bd72ec (the abort
beat mends and the top flow's derate of 0.85 on the bank views); the bank's
databases are again byte for byte run 13's (runs/dict_bank_route.rst, Run
15; runs/id_dict_route.rst, Run 18). Top run 18 failed sign-off on VDD drop.
Top run 19 is run 18 again from the clock tree stage at commit 6098088, with
each register file's clock driver on a VDD strap; its ECO row's marker count
(1,042*) is the router's own report in the stage's session, and the closing
ECO routed the 36 nets around them again and left none (runs/id_dict_route.rst,
Run 19). Bank run 16 and top run 20 are one ``make -j3 signoff`` of commit
b7b5d62 from a fresh clone with an empty build folder, stopped once in the
top's final stage at the end of a session and started again with the same
command, which redid that stage alone; the bank's databases are again byte
for byte run 13's, so its rows repeat. The top's closing ECO row counts the
markers that its router left (13); the final stage routed their nets again
and left none, and its row is read in that stage's session with all corners
loaded (runs/id_dict_route.rst, Run 20). Second
builds of both commits and their comparison with the first are in
runs/repeatability.rst. The records of these runs are in this folder:
bank_place_trial.rst, top_place_trial.rst, tracker_depth.rst,
bench_and_mutants.rst, coverage.rst, own_checks.rst, dict_bank_route.rst
(runs 1 to 8) and id_dict_route.rst (run 1, runs 2 and 3 under the
register file channel, and runs 4 to 10). Runs from bank run 6 and top run 10
on were made by make with eight threads for every layout stage. The sign-off runs are in
dict_bank_signoff.rst and id_dict_signoff.rst, and their figures in
signoff.csv.
