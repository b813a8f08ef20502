#!/usr/bin/env python3
# Targets that signoff does not measure: bank utilization, channels between banks,
# SLVT share, clock insertion across the levels and the clock-path slew limit
import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bank-db", required=True)
parser.add_argument("--top-db", required=True)
parser.add_argument("--bank-parasitics", required=True)
parser.add_argument("--top-parasitics", required=True)
parser.add_argument("--bank-abstract", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Limits
UTILIZATION = (51.0, 55.0)
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 32.0
CLOCK_SPREAD_MAX_PS = 30.0
BANKS = 4

os.makedirs(arguments.out, exist_ok=True)
failures = []


def verdict(name, passed, figure):
    print(f"{'pass' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures.append(name)


def figures(level, database, parasitics):
    log = os.path.join(arguments.out, f"{level}.log")
    environment = dict(os.environ, LEVEL=level, DATABASE=database, SPEF=parasitics,
                       BANK_ABSTRACT=arguments.bank_abstract)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/checks/target_figures.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    found = {}
    for line in open(log):
        if line.startswith("FIGURE "):
            words = line.split()
            found.setdefault(words[1], []).append(words[2:])
    if status != 0 or "register_insertion_ps" not in found:
        errors = [line.strip() for line in open(log) if re.match(r"(Error|\[ERROR)", line)]
        print(f"FAIL targets: the {level} session stopped ({status}): {errors[:1]}, see {log}")
        sys.exit(1)
    return found


bank = figures("dict_bank", arguments.bank_db, arguments.bank_parasitics)
top = figures("id_dict", arguments.top_db, arguments.top_parasitics)

# Bank utilization: placed cells, taps and macros over the core area, fill and decap
# cells left out
utilization = float(bank["utilization_pct"][0][0])
verdict("bank utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
        f"{utilization:.1f}% (target 53%, accepted {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")

# Channels between neighbouring banks at the top
channels = [(west, east, float(width)) for west, east, width in top.get("channel_um", [])]
if len(channels) != BANKS - 1:
    verdict("channels between banks", False, f"{len(channels) + 1} banks found in {arguments.top_db}, not {BANKS}")
else:
    widest = max(width for _, _, width in channels)
    verdict("channels between banks", all(0.0 <= width <= CHANNEL_MAX_UM for _, _, width in channels),
            ", ".join(f"{west}-{east} {width:.2f} um" for west, east, width in channels)
            + f" (at most {CHANNEL_MAX_UM:.0f} um)")

# SLVT share of the standard cells at each level and over the whole design
bank_cells, bank_slvt = int(bank["cells"][0][0]), int(bank["slvt_cells"][0][0])
top_cells, top_slvt = int(top["cells"][0][0]), int(top["slvt_cells"][0][0])
for name, slvt, cells in (("bank", bank_slvt, bank_cells), ("top", top_slvt, top_cells),
                          ("whole design", BANKS * bank_slvt + top_slvt, BANKS * bank_cells + top_cells)):
    share = 100.0 * slvt / cells
    verdict(f"SLVT share, {name}", share <= SLVT_MAX_PCT, f"{share:.1f}% of {cells} cells (at most {SLVT_MAX_PCT:.0f}%)")

# Clock insertion across the levels: a bank register's insertion seen from the top's
# clock port is the top's insertion to the bank's clk pin plus the bank's own mean
# register insertion, and it is compared with the top's mean register insertion
for name, level in (("bank", bank), ("top", top)):
    if int(level["clock_buffers"][0][0]) == 0:
        verdict("clock insertion across levels", False, f"the {name} database has no clock tree")
        break
else:
    lines = []
    spread = 0.0
    for corner in ("SS", "FF"):
        own = {c: float(value) for c, value in bank["register_insertion_ps"]}[corner]
        top_mean = {c: float(value) for c, value in top["register_insertion_ps"]}[corner]
        pins = [(instance, float(value)) for c, instance, value in top.get("pin_insertion_ps", []) if c == corner]
        if len(pins) != BANKS:
            verdict("clock insertion across levels", False, f"{len(pins)} bank clock pins timed at {corner}")
            break
        for instance, pin in pins:
            difference = pin + own - top_mean
            spread = max(spread, abs(difference))
            lines.append(f"{corner} {instance}: {pin:.1f} + {own:.1f} - {top_mean:.1f} = {difference:+.1f} ps")
    else:
        for line in lines:
            print(f"  {line}")
        sources = f"parasitics of the bank {' '.join(bank['parasitics'][0])}, of the top {' '.join(top['parasitics'][0])}"
        verdict("clock insertion across levels", spread <= CLOCK_SPREAD_MAX_PS,
                f"largest difference {spread:.1f} ps (at most {CLOCK_SPREAD_MAX_PS:.0f} ps; {sources})")

# Clock-path slew limit, if a constraint file sets one
limits = []
for path in sorted(glob.glob("constraints/*.sdc")):
    for line in open(path):
        if re.match(r"\s*set_max_transition\b.*-clock_path", line):
            limits.append(f"{path}: {line.strip()}")
if limits:
    verdict("clock-path slew", False, f"{len(limits)} limits set ({limits[0]}), which this script does not yet measure")
else:
    print("n/a clock-path slew: no SDC sets set_max_transition -clock_path, so no measurement is made")

if failures:
    print(f"FAIL targets: {len(failures)} missed: {', '.join(failures)}")
    sys.exit(1)
print("PASS targets: bank utilization, channels, SLVT share and clock insertion")
