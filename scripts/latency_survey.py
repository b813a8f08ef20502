#!/usr/bin/env python3
"""Rewrite latency survey: measurements for the run records, not a check of sign-off.

Runs the project's bench, unchanged but for one line that prints each tag's
latency, on cases written here from the case generator's own helpers:

- repeats: a key K stored in row d of its chain (d = 0 and 2 to 6; row 6
  behind a full stash), then rewrite passes that send K and a repeat of it
  with 0 to 19 idle cycles between the two beats: K in the same lane of a
  later beat (lane 0 and lane 1), and K in both lanes of a beat followed by
  K in lane 0; and runs of repeats in consecutive beats in lane 0, lane 1
  and both lanes. These lookups have no latency bound; the bench checks
  their results.
- random runs: passes of 2 to 6 beats with 0 to 3 or 0 to 15 idle cycles
  between them, in five kinds (K's repeats in lane 0, in lane 1, a twin
  then lane 0, a twin then lane 1, and repeats in both lanes of later
  beats), each repeat's output cycle compared with the Interface
  specification's row for a repeat in a later beat (predicted_exit).
- tables: the latency run (its crafted chains and its random tables at 60%,
  75% and 90% load, with the same draws of hits and misses) with the case
  generator's seeds 3 to 42 in place of its own seed 2, and tables at 60%
  load with 3,000 misses drawn (seeds 3 to 12). Each ID is looked up alone,
  under the model's bound for it.

Any bench run that does not end in BENCH PASS (a wrong result, a tag after
its bound, a run that does not end) fails the survey. Usage:

    python3 scripts/latency_survey.py --out build/latency_survey --cells CELLS

CELLS is the cell model file of the own checks (make build/checks/cells/asap7_cells.v).
"""

import argparse
import concurrent.futures
import json
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))

import dict_model as dm  # noqa: E402
import gen_cases as gc  # noqa: E402

LATENCY_LINE = "      latency = int'(cycle - tag_cycle[tag]);\n"
TRACE_LINE = ('      $display("TAGLAT tag %0d in %0d out %0d latency %0d", '
              'tag, tag_cycle[tag], cycle, latency);\n')
TABLE_SEEDS = range(3, 43)
MISS_SEEDS = range(3, 13)
DEPTHS = (0, 2, 3, 4, 5, 6)
GAPS = range(0, 20)
RUN_DEPTHS = (0, 2, 3, 4, 5)
RUN_SEEDS = range(1, 9)
RUN_KINDS = ("lane0", "lane1", "twin_lane0", "twin_lane1", "both")
RUN_PASSES = 8


def settled_dictionary(case, depth, bank=0, row=100):
    """Key K in row depth of its chain (row 6 behind a full stash), six keys in other banks' home rows.

    One rewrite pass over every key follows, so that the dictionary is settled.
    """
    full = case.keys(min(depth, 6) * dm.SLOTS, bank=bank, row=row)
    stash = case.keys(dm.STASH_ENTRIES, bank=bank, row=row) if depth >= 6 else []
    key = case.key(bank=bank, row=row)
    others = [case.key(bank=other, row=10 + index) for index, other in enumerate((1, 2, 3, 1, 2, 3))]
    case.order_reason = "every chain holds keys of one home row, sent row by row"
    case.window(0x0100_0000 + depth)
    case.build()
    case.edges(gc.pairs_of(full), last=False)
    case.wait_idle()
    if stash:
        case.edges(gc.pairs_of(stash), last=False)
        case.wait_idle()
    case.edges(gc.pairs_of([key] + others))
    case.wait_output()
    case.rewrite()
    case.edges(gc.pairs_of(full + stash + [key] + others))
    case.wait_output()
    return key, others


def repeat_case(kind, depth):
    """Pairs of beats: (K, P1) then (K, P2) for kind 'next', (P1, K) then (P2, K) for kind 'next1',
    and (K, K) then (K, P1) for kind 'twin'."""
    case = gc.Case(f"survey_{kind}_{depth}", 7)
    case.power_on(4)
    key, others = settled_dictionary(case, depth)
    case.latency_limit(100000)
    for gap in GAPS:
        case.rewrite()
        first, second = {"next": ((key, others[0]), (key, others[1])),
                         "next1": ((others[0], key), (others[1], key)),
                         "twin": ((key, key), (key, others[0]))}[kind]
        case.send(dm.data_beat(*first))
        case.send(dm.data_beat(*second), last=True, gap=gap)
        case.wait_output(4)
    case.finish()
    return case


def run_case(name, depth, beats_of):
    case = gc.Case(f"survey_{name}_{depth}", 9)
    case.power_on(4)
    key, others = settled_dictionary(case, depth)
    case.latency_limit(100000)
    case.rewrite()
    beats = beats_of(key, others)
    for index, beat in enumerate(beats):
        case.send(dm.data_beat(*beat), last=index == len(beats) - 1)
    case.wait_output(4)
    case.finish()
    return case


RUNS = {
    "run_lane0": lambda k, p: [(k, p[0]), (k, p[1]), (k, p[2]), (k, p[3]), (k, p[4]), (k, p[5])],
    "run_lane1": lambda k, p: [(p[0], k), (p[1], k), (p[2], k), (p[3], k), (p[4], k)],
    "run_both": lambda k, p: [(k, k), (k, k), (k, k), (k, k)],
}


def random_run(rng, kind):
    """Flags (K in lane 0, K in lane 1) for each beat, and the idle cycles before each beat.

    Every K after the first beat is a repeat: the same lane of the beat
    before, or lane 0 of its own beat, holds K.
    """
    n = rng.randint(2, 6)
    longest = 15 if rng.random() < 0.3 else 3
    gaps = [0] + [rng.randint(0, longest) for _ in range(n - 1)]
    if kind == "lane0":
        beats = [(1, 0)] * n
    elif kind == "lane1":
        beats = [(0, 1)] * n
    elif kind == "twin_lane0":
        beats = [(1, 1)] + [(1, 0)] * (n - 1)
    elif kind == "twin_lane1":
        beats = [(1, 1)] + [(0, 1)] * (n - 1)
    else:
        lane0_end = rng.randint(2, n)
        lane1_start = rng.randint(0, lane0_end - 1)
        beats = [(int(j < lane0_end), int(j >= lane1_start)) for j in range(n)]
    return beats, gaps


def random_runs_case(seed, depth):
    case = gc.Case(f"survey_random_runs_{seed}_{depth}", 100 + seed)
    rng = random.Random(1000 * seed + depth)
    case.power_on(4)
    key, others = settled_dictionary(case, depth)
    case.latency_limit(100000)
    passes = []
    for index in range(RUN_PASSES * len(RUN_KINDS)):
        kind = RUN_KINDS[index % len(RUN_KINDS)]
        beats, gaps = random_run(rng, kind)
        case.rewrite()
        for j, (k0, k1) in enumerate(beats):
            lane0 = key if k0 else others[(2 * j) % 6]
            lane1 = key if k1 else others[(2 * j + 1) % 6]
            case.send(dm.data_beat(lane0, lane1), last=j == len(beats) - 1, gap=gaps[j])
        case.wait_output(4)
        passes.append((kind, beats, gaps))
    case.finish()
    return case, passes


def predicted_exit(beats, tags):
    """Output cycle of each repeat in a later beat by the Interface specification's row.

    At the latest of 3 cycles after the first copy, 1 cycle after the repeat
    in the same lane of the beat before, and 7 cycles after its own input
    handshake; the 7 cycles fall away when that repeat leaves 5 or more
    cycles after the handshake, or 3 or more if it is a twin that left in its
    first copy's output beat. Observed output cycles stand for the repeats
    before it.
    """
    first_lane = 0 if beats[0][0] else 1
    first_exit = tags[first_lane][1]
    predicted = {}
    for j in range(1, len(beats)):
        for lane in (0, 1):
            if not beats[j][lane]:
                continue
            handshake = tags[2 * j + lane][0]
            before = 2 * (j - 1) + lane
            has_before = beats[j - 1][lane] and before != first_lane
            terms = [first_exit + 3]
            after = 7
            if has_before:
                before_exit = tags[before][1]
                terms.append(before_exit + 1)
                twin_with_first = before == 1 and first_lane == 0 and before_exit == first_exit
                if before_exit >= handshake + (3 if twin_with_first else 5):
                    after = None
            if after is not None:
                terms.append(handshake + after)
            predicted[2 * j + lane] = max(terms)
    return predicted


def trace(text, count=None):
    """Passes of a log, each as {tag: (in, out, latency)}, grouped in input order; the last count if given."""
    entries = sorted((int(start), int(tag), int(end), int(latency)) for tag, start, end, latency in
                     re.findall(r"^TAGLAT tag (\d+) in (\d+) out (\d+) latency (\d+)", text, flags=re.M))
    passes, current = [], {}
    for start, tag, end, latency in entries:
        if tag in current:
            passes.append(current)
            current = {}
        current[tag] = (start, end, latency)
    if current:
        passes.append(current)
    if count is None:
        return passes
    return passes[-count:] if len(passes) >= count else None


def table_case(seed):
    """The latency run's case with another seed."""
    original = gc.Case
    gc.Case = lambda name, _seed: original(f"survey_tables_{seed}", seed)
    try:
        return gc.case_latency()
    finally:
        gc.Case = original


def miss_case(seed):
    case = gc.Case(f"survey_misses_{seed}", seed)
    case.power_on(4)
    gc.random_load(case, 0x2100_0000, 0.60, 0, 3000)
    case.finish()
    return case


def write_cases(folder):
    cases = []
    runs = {}
    for seed in RUN_SEEDS:
        for depth in RUN_DEPTHS:
            case, passes = random_runs_case(seed, depth)
            cases.append(case)
            runs[case.name] = (depth, passes)
    for depth in DEPTHS:
        cases += [repeat_case(kind, depth) for kind in ("next", "next1", "twin")]
    for depth in (0, 5):
        cases += [run_case(name, depth, beats) for name, beats in RUNS.items()]
    cases += [table_case(seed) for seed in TABLE_SEEDS]
    cases += [miss_case(seed) for seed in MISS_SEEDS]
    for case in cases:
        case.write(folder)
    return [case.name for case in cases], runs


def build_bench(out, cells):
    bench = out / "tb"
    bench.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "tb").glob("*.sv"):
        shutil.copy(source, bench / source.name)
    text = (bench / "id_dict_tb.sv").read_text()
    if text.count(LATENCY_LINE) != 1:
        sys.exit("FAIL survey: the bench's latency line was not found once in tb/id_dict_tb.sv")
    (bench / "id_dict_tb.sv").write_text(text.replace(LATENCY_LINE, LATENCY_LINE + TRACE_LINE))
    design = json.loads((ROOT / "designs" / "id_dict.json").read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / "models" / "fakeram_256x128.v"), str(ROOT / "models" / "fakeregfile_64x64.v"), str(cells)]
    sources += [str(bench / name) for name in ("axis_rules.sv", "power_rules.sv", "id_dict_tb.sv")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--top-module", "id_dict_tb", "--Mdir", str(out / "obj"), "-o", "bench", "-j", "8"] + sources
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL survey: the bench does not build, see {out / 'build.log'}")
    return out / "obj" / "bench"


def run_bench(binary, out, name):
    log = out / "logs" / f"{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run([str(binary), f"+test={name}", "+period_ns=0.909"], cwd=out,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if status != 0 or "BENCH PASS" not in text:
        return name, None
    return name, text


def summarise_runs(results, runs):
    """Repeats of the random runs against the row, by kind: counts, cycles off, most cycles by row."""
    lines = ["Random runs: repeats in later beats against the row for a repeat in a later beat"]
    counts = {kind: {"passes": 0, "repeats": 0, "off": {}, "most": {}, "twins": {}} for kind in RUN_KINDS}
    for name, (depth, passes) in runs.items():
        traced = trace(results[name], len(passes))
        if traced is None:
            sys.exit(f"FAIL survey: {name} gave fewer passes than the {len(passes)} sent")
        for (kind, beats, gaps), tags in zip(passes, traced):
            if sorted(tags) != list(range(2 * len(beats))):
                sys.exit(f"FAIL survey: {name}, a {kind} pass: tags {sorted(tags)} unexpected")
            entry = counts[kind]
            entry["passes"] += 1
            first_lane = 0 if beats[0][0] else 1
            if beats[0] == (1, 1):
                # the twin row: with its first copy, or 3 cycles later when another result left with the first copy
                first_exit = tags[0][1]
                met = any(tags[tag][1] == first_exit for tag in tags if tag > 1)
                after = tags[1][1] - first_exit
                label = "row" if after == (3 if met else 0) else f"off L{after:+d}"
                entry["twins"][label] = entry["twins"].get(label, 0) + 1
            for tag, cycle in predicted_exit(beats, tags).items():
                entry["repeats"] += 1
                off = tags[tag][1] - cycle
                entry["off"][off] = entry["off"].get(off, 0) + 1
            for j, beat in enumerate(beats):
                for lane in (0, 1):
                    if beat[lane] and (j, lane) != (0, first_lane):
                        most = entry["most"]
                        most[depth] = max(most.get(depth, 0), tags[2 * j + lane][2] - tags[first_lane][2])
    for kind in RUN_KINDS:
        entry = counts[kind]
        off = ", ".join(f"{value:+d}: {entry['off'][value]}" for value in sorted(entry["off"]))
        most = " ".join(f"row {depth}: L{entry['most'][depth]:+d}" for depth in sorted(entry["most"]))
        twins = ", ".join(f"{label}: {entry['twins'][label]}" for label in sorted(entry["twins"]))
        lines.append(f"  {kind}: {entry['passes']} passes, {entry['repeats']} repeats in later beats, "
                     f"cycles off the row ({off}); twins against their row ({twins or 'none'}); "
                     f"most cycles over the first copy's L, any repeat: {most}")
    return lines


def summarise(results, runs):
    lines = summarise_runs(results, runs)
    for kind, label in (("next", "K in lane 0, then in lane 0 of a later beat"),
                        ("next1", "K in lane 1, then in lane 1 of a later beat"),
                        ("twin", "K in both lanes, then in lane 0 of a later beat")):
        lines.append(f"Repeats, {label}: latency of tags 0, 1, 2, 3 for each gap between the beats")
        for depth in DEPTHS:
            passes = trace(results[f"survey_{kind}_{depth}"])
            if len(passes) != len(GAPS):
                sys.exit(f"FAIL survey: survey_{kind}_{depth} gave {len(passes)} passes, not {len(GAPS)}")
            cells = []
            for gap, tags in zip(GAPS, passes):
                if sorted(tags) != [0, 1, 2, 3] or tags[2][0] - tags[0][0] - 1 != gap:
                    sys.exit(f"FAIL survey: survey_{kind}_{depth}, gap {gap}: tags {sorted(tags)} unexpected")
                cells.append("/".join(str(tags[tag][2]) for tag in range(4)))
            lines.append(f"  row {depth}: " + " ".join(f"g{gap}:{cell}" for gap, cell in zip(GAPS, cells)))
    lines.append("Runs of repeats in consecutive beats, tag: in, out, latency")
    for depth in (0, 5):
        for name in RUNS:
            passes = trace(results[f"survey_{name}_{depth}"])
            tags = passes[0]
            lines.append(f"  {name} row {depth}: " + " | ".join(
                f"t{tag} {tags[tag][0]} {tags[tag][1]} {tags[tag][2]}" for tag in sorted(tags)))
    lines.append("Latency run's random tables, seeds 3 to 42: worst and IDs over 15 (hits, misses) a seed")
    pattern = re.compile(r"INFO latency, (random table|crafted chains) at ([\d.]+)% table load: .*"
                         r"over 15 cycles (\d+) hits and (\d+) misses, worst (\d+) cycles")
    for seed in TABLE_SEEDS:
        found = pattern.findall(results[f"survey_tables_{seed}"])
        if len(found) != 4:
            sys.exit(f"FAIL survey: survey_tables_{seed} gave {len(found)} latency lines, not 4")
        lines.append(f"  seed {seed}: " + "; ".join(f"{load}% worst {worst} ({hits}, {misses})"
                                                   for _, load, hits, misses, worst in found))
    lines.append("Tables at 60% load, 3,000 misses drawn: worst and misses over 15 a seed")
    for seed in MISS_SEEDS:
        found = pattern.findall(results[f"survey_misses_{seed}"])
        if len(found) != 1:
            sys.exit(f"FAIL survey: survey_misses_{seed} gave {len(found)} latency lines, not 1")
        lines.append(f"  seed {seed}: worst {found[0][4]}, {found[0][3]} over 15")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    options = parser.parse_args()
    out = pathlib.Path(options.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    (out / "tests" / "cases").mkdir(parents=True)
    (out / "logs").mkdir()
    names, runs = write_cases(out / "tests" / "cases")
    binary = build_bench(out, pathlib.Path(options.cells).resolve())
    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for name, text in pool.map(lambda name: run_bench(binary, out, name), names):
            if text is None:
                sys.exit(f"FAIL survey: {name} did not pass the bench, see {out / 'logs' / (name + '.log')}")
            results[name] = text
    lines = summarise(results, runs)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
