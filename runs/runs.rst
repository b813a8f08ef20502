Runs
====

The rows below were rebuilt from a clean checkout of commit ea0ecb6 (the
bank rows are identical to the first run of the same inputs, since runs at
a fixed thread count repeat exactly).

One row for each run that decided something. Slack is setup at the SS corner
(0.63 V, 100 C) with ideal clocks unless the stage is the clock tree, hold is
at the FF corner. Routing, overflow and DRC columns stay empty until the
levels are routed. Area is the placer's design area (cells and macros, the banks at the top)
with its utilization.

=====================  =========  ===============  ==========  ===========  =========  ========  =====  ===========  ===========
Run                    Level      Stage reached    WNS (ps)    TNS (ps)     Hold (ps)  Overflow  DRC    Cells        Area (um2)
=====================  =========  ===============  ==========  ===========  =========  ========  =====  ===========  ===========
bank_place_trial       dict_bank  global place     -164.2      -7,358       n/a        n/a       n/a    14,186       n/a
bank_place_trial       dict_bank  detailed place   -0.9        -0.9         -11.5      n/a       n/a    14,185       9,842 (51%)
bank_place_trial       dict_bank  clock tree       +1.7        0            +1.0       n/a       n/a    17,892       52.9% util.
top_place_trial        id_dict    global place     -167.8      -17,715      n/a        n/a       n/a    n/a          n/a
top_place_trial        id_dict    detailed place   -12.3       -228         -6.8       n/a       n/a    26,580       85,830 (79%)
=====================  =========  ===============  ==========  ===========  =========  ========  =====  ===========  ===========

Hold before the clock tree is read with ideal clocks and is repaired at the
clock tree stage. The records of these runs are in this folder:
bank_place_trial.rst, top_place_trial.rst, tracker_depth.rst and
bench_and_mutants.rst.
