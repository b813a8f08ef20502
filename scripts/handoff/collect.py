#!/usr/bin/env python3
# Hand-off folder: copies each view and writes MANIFEST with its sha1, level, stage and run
import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--release", default="", help="the release's name, empty outside a release run")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                    help="the recorded run of a level's layout, as runs/runs.rst names it")
parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH")
parser.add_argument("--note", action="append", default=[])
parser.add_argument("--stage-only", action="store_true", help="write OUT.new and leave OUT alone")
parser.add_argument("--publish", metavar="CHECK_LOG",
                    help="append the check's PASS lines to OUT.new's MANIFEST and make it OUT")
parser.add_argument("views", nargs="*", metavar="NAME:SOURCE:LEVEL:STAGE")
arguments = parser.parse_args()
staging = arguments.out.rstrip("/") + ".new"


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def level_values(entries, what):
    values = {}
    for entry in entries:
        level, equals, value = entry.partition("=")
        if not level or not equals:
            fail(f"{what} '{entry}' is not LEVEL=VALUE")
        values[level] = value.strip()
    return values


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Without optional locks, git leaves the index alone
def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


# Replace the old folder only if this script wrote it
def replace_folder():
    if os.path.exists(arguments.out):
        if not os.path.isfile(os.path.join(arguments.out, "MANIFEST")):
            fail(f"{arguments.out} exists and holds no MANIFEST, so it is left alone; the views are in {staging}")
        shutil.rmtree(arguments.out)
    os.rename(staging, arguments.out)


# With --stage-only the folder waits beside the old one until --publish, which takes it only
# with a PASS line for each SDC file and no other line
if arguments.publish:
    manifest = os.path.join(staging, "MANIFEST")
    if not os.path.isfile(manifest):
        fail(f"{staging} holds no MANIFEST to publish")
    if not os.path.isfile(arguments.publish):
        fail(f"check log {arguments.publish} is missing")
    with open(arguments.publish) as handle:
        results = [line.rstrip("\n") for line in handle if line.strip()]
    if not results or any(not line.startswith("PASS ") for line in results):
        fail(f"{arguments.publish} holds other lines than PASS, so {staging} is not published")
    for name in sorted(os.listdir(staging)):
        level, mode, extension = (name.split(".") + ["", ""])[:3]
        if extension == "sdc" and not any(line.startswith(f"PASS handoff sdc {level} {mode}:") for line in results):
            fail(f"{arguments.publish} has no PASS line for {name}, so {staging} is not published")
    with open(manifest, "a") as handle:
        handle.write("\nChecks of this folder before it was published:\n")
        handle.write("".join(f"  {line}\n" for line in results))
    replace_folder()
    print(f"handoff: {arguments.out} published with {len(results)} passed checks")
    sys.exit(0)
if not arguments.views:
    fail("no views given")

runs = level_values(arguments.run, "run")
databases = level_values(arguments.database, "database")

# Views and their sources
views = []
for entry in arguments.views:
    fields = entry.split(":")
    if len(fields) != 4 or not all(fields):
        fail(f"view '{entry}' is not NAME:SOURCE:LEVEL:STAGE")
    name, source, level, stage = fields
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        fail(f"{source} is missing or empty")
    if stage != "source" and level not in runs:
        fail(f"{name} comes from a layout of {level}, whose run is not given (--run {level}=NAME)")
    views.append((name, source, level, stage))
names = [view[0] for view in views]
if len(set(names)) != len(names):
    fail("two views share a name")
for level, path in databases.items():
    if not os.path.isfile(path):
        fail(f"database {path} of {level} is missing")

# Commit
commit = git("rev-parse", "HEAD")
described = git("describe", "--always")
status = git("status", "--porcelain").splitlines()
untracked = sum(1 for line in status if line.startswith("??"))
modified = len(status) - untracked
tree = "clean" if not status else f"DIRTY, {modified} modified and {untracked} untracked files"
changed = {line[3:].split(" -> ")[-1]: line[:2] for line in status}
root = git("rev-parse", "--show-toplevel")

# Copies, in a fresh folder beside the old one
if os.path.exists(staging):
    shutil.rmtree(staging)
os.makedirs(staging)
rows = []
for name, source, level, stage in views:
    target = os.path.join(staging, name)
    shutil.copyfile(source, target)
    digest = sha1(target)
    if digest != sha1(source):
        fail(f"{source} changed while it was copied")
    if stage == "source":
        code = changed.get(os.path.relpath(os.path.realpath(source), root))
        run = f"commit {described}" + {None: "", "??": ", not in it"}.get(code, ", modified since")
    else:
        run = runs[level] or "not named"
    rows.append((name, digest, level, stage, run, source))

# Manifest
written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
lines = ["Oxted-DICT hand-off views", "",
         f"release   {arguments.release or 'none named (not a release run)'}",
         f"commit    {commit} ({described}), working tree {tree}",
         f"written   {written}"]
for level in sorted(set(runs) | set(databases)):
    line = f"{level:<9} {runs.get(level) or 'run not named'}"
    if level in databases:
        line += f", database {databases[level]} sha1 {sha1(databases[level])}"
    lines.append(line)
lines += [""] + arguments.note + [""]
widths = [max(len(row[column]) for row in rows) for column in range(4)]
for row in rows:
    lines.append("  ".join(row[column].ljust(widths[column]) for column in range(4)) + f"  {row[4]} ({row[5]})")
with open(os.path.join(staging, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

release = f"release {arguments.release}" if arguments.release else "no release named"
if arguments.stage_only:
    print(f"handoff: {len(rows)} views in {staging}, {release}, commit {described}, tree {tree}")
else:
    replace_folder()
    print(f"handoff: {len(rows)} views in {arguments.out}, {release}, commit {described}, tree {tree}")
for level in sorted(runs):
    if not runs[level]:
        print(f"handoff: the run of {level} is not named, and MANIFEST says so")
