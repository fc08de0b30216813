#!/usr/bin/env python3
"""Record of the inputs of a release's build and of the earlier releases' builds, and the check of a
tree against it."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Inputs of releases 1.0 and 1.1
# A new file in these folders is a new input, because the builds copy, glob or scan them whole.
FOLDERS = ["eco", "model", "rtl", "tb", "tests/cases"]

FILES = [
    "constraints/eco_status.sdc",
    "constraints/func.sdc",
    "constraints/shift.sdc",
    "design.json",
    "doc/interface.rst",
    "flow/*.mk",
    "flow/*.tcl",
    "flow/eco/*",
    "flow/stage.sh",
    "signoff/cedar_emt.limits.toml",
    "signoff/cedar_emt.toml",
    "signoff/cedar_emt_eco.toml",
    "sim/*.sv",
    "tools/detail_route.tcl",
    "tools/equivalence.mk",
    "tools/parasitics.tcl",
    "tools/simulation.mk",
    "tools/synth.tcl",
    "tools/tools.mk",
    "tools/unit.mk",
]

# Make would read either makefile ahead of Makefile, and sign-off lets any check fail that a
# pending list names. Where a record found no pending list, one may stand if each of its rows is
# the project's own (a key without a colon) or names a later configuration. Where it found one,
# every row but those of later configurations is held, because the 1.2 clock-tree hook reads the
# project's own rows as well.
ABSENT = ["GNUmakefile", "makefile", "signoff/pending"]
PENDING = "signoff/pending"

# The record check of sign-off reads only the rows of its own configuration.
FIGURES = "runs/signoff.csv"
FIGURE_NAMES = ["cedar_emt", "cedar_emt_eco"]

TARGETS = ["final", "eco-layout", "eco-synth"]

# Inputs that release 1.2 adds: its flow and hooks, and the scripts and checks of its sign-off
FOLDERS_1_2 = ["flow/1_2"]

FILES_1_2 = [
    "flow/config_1_2.mk",
    "release_1_2.mk",
    "scripts/bank_groups.tcl",
    "scripts/check_floorplan.tcl",
    "scripts/clock_report.tcl",
    "scripts/hold_groups.tcl",
    "scripts/layout_checks.tcl",
    "scripts/pair_skew.tcl",
    "scripts/power_groups.tcl",
    "scripts/slvt_share.py",
    "signoff/cedar_emt_1_2.toml",
    "tests/netlist_copy.py",
    "tests/scan_chains.py",
    "tests/scan_netlist.tcl",
    "tests/scan_shift_tb.sv",
    "tests/xcheck_tb.sv",
    "tools/detail_route_1_2.tcl",
    "tools/equivalence.yaml",
    "tools/equivalence_1_2.mk",
    "tools/equivalence_reset.yaml",
    "tools/layout_1_2.mk",
]

TARGETS_1_2 = ["floorplan-1.2", "place-1.2", "cts-1.2", "grt-1.2", "route-1.2", "final-1.2",
               "signoff-1.2", "checks-1.2", "equivalence-layout-1.2"]

# Inputs that release 1.3 adds: its flow and grid, and the drop, strap and rail checks of its
# sign-off with their failing cases
FOLDERS_1_3 = ["flow/1_3", "tests/ir", "tests/faults/rail_current"]

FILES_1_3 = [
    "doc/integration_stripes.rst",
    "ir.mk",
    "release_1_3.mk",
    "reports.mk",
    "scripts/ir_estimate.tcl",
    "scripts/ir_grid.py",
    "scripts/ir_map.py",
    "scripts/rail_current.py",
    "scripts/strap_tracks.py",
    "scripts/stripe_currents.py",
    "signoff/cedar_emt_1_3.toml",
    "tests/faults/strap_overflow.rpt",
]

TARGETS_1_3 = ["floorplan-1.3", "place-1.3", "cts-1.3", "grt-1.3", "route-1.3", "final-1.3",
               "signoff-1.3", "checks-1.3", "equivalence-layout-1.3"]

# Inputs of each record: folders, files, sign-off rows and recipes
RELEASES = {
    "1.1": (FOLDERS, FILES, FIGURE_NAMES, TARGETS),
    "1.2": (FOLDERS + FOLDERS_1_2, FILES + FILES_1_2, FIGURE_NAMES + ["cedar_emt_1_2"],
            TARGETS + TARGETS_1_2),
    "1.3": (FOLDERS + FOLDERS_1_2 + FOLDERS_1_3, FILES + FILES_1_2 + FILES_1_3,
            FIGURE_NAMES + ["cedar_emt_1_2", "cedar_emt_1_3"], TARGETS + TARGETS_1_2 + TARGETS_1_3),
}

# Sign-off configurations in release order, to which each new release adds its own. The later ones
# are those after the last configuration of a record's sign-off rows.
CONFIGURATIONS = ["cedar_emt", "cedar_emt_eco", "cedar_emt_1_2", "cedar_emt_1_3", "cedar_emt_1_4"]

SKIPPED = {"__pycache__"}

# Documents in these folders: no build reads them, and later releases keep adding to them (the
# bench's README states each release's mutant figures).
DOCUMENTS = ".rst"

# Fields after the kind of each record line, and whether more may follow
FIELDS = {"folder": (1, False), "file": (2, False), "absent": (1, False), "rows": (3, True),
          "pending": (2, False), "recipe": (2, False)}


class CannotCheck(Exception):
    pass


def later_names(names):
    unknown = [name for name in names if name not in CONFIGURATIONS]
    if unknown:
        raise CannotCheck(f"{unknown[0]} is not a known sign-off configuration")
    if not names:
        raise CannotCheck("the record names no sign-off configuration")
    return CONFIGURATIONS[max(CONFIGURATIONS.index(name) for name in names) + 1:]


def configuration(key):
    """Configuration that a pending row names, or None for a row of the whole project."""
    if ":" in key:
        return key.split(":")[0]
    names = [name for name in CONFIGURATIONS if key == name or key.startswith(name + "_")]
    return max(names, key=len, default=None)


def pending_keys(path):
    rows = [line for line in path.read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    return [(line.split()[0], line) for line in rows]


def pending_rows(path, later):
    """Rows of a pending list that could cover a check of the recorded releases."""
    return [f"pending row {key} in {PENDING} may cover a check of the recorded releases"
            for key, _ in pending_keys(path) if ":" in key and configuration(key) not in later]


def held_pending(path, later):
    rows = [line for key, line in pending_keys(path) if configuration(key) not in later]
    return "".join(line + "\n" for line in rows)


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def folder_files(root, folder):
    found = []
    for path, folders, names in os.walk(root / folder):
        folders[:] = sorted(name for name in folders if name not in SKIPPED)
        found += [(Path(path) / name).relative_to(root).as_posix() for name in names
                  if not name.endswith(DOCUMENTS)]
    return sorted(found)


def figure_rows(path, names):
    lines = path.read_text().splitlines()
    if not lines:
        raise CannotCheck(f"{path} is empty")
    rows = [line for line in lines[1:] if line.split(",")[0] in names]
    return "\n".join(lines[:1] + rows) + "\n", rows


# Recipes
# make -n still runs a line that names $(MAKE) directly or starts with '+', and a flow make started
# that way would evaluate its own makefiles. So every line goes to /bin/true in place of the shell,
# and MAKE is a fixed word, which also keeps the text the same whatever make was called as. STAGE
# is left alone, so that the stage script and its arguments stay in the text. The environment is
# emptied, so that THREADS, FLOW_HOME or a caller's MAKEFLAGS cannot change the recipes.
# Every target is taken as out of date (-B), because files that a tree has already built (the cell
# models of the simulations) would otherwise drop their recipes from the text.
MAKE_WORD = "true"
SUB_MAKE_DEPTH = 6


def dry_run(root, arguments, depth=0):
    make = shutil.which("make")
    if make is None:
        raise CannotCheck("make is not installed")
    if depth > SUB_MAKE_DEPTH:
        raise CannotCheck(f"make {' '.join(arguments)} is nested more than {SUB_MAKE_DEPTH} deep")
    run = subprocess.run(
        [make, "-r", "-n", "-B", "--no-print-directory", *arguments, "SHELL=/bin/true",
         f"MAKE={MAKE_WORD}"],
        cwd=root, env={"PATH": "/usr/bin:/bin", "LC_ALL": "C"},
        stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run.returncode != 0 or not run.stdout.strip():
        detail = run.stderr.strip().splitlines()[-1:] or ["no output"]
        raise CannotCheck(f"dry run of make {' '.join(arguments)} failed: {detail[0]}")

    # A line that starts with the MAKE word is a make of the project's own targets (checks-1.2 is
    # little else), so its dry run follows the line. A make with options is left as text, because
    # it may be the flow's.
    text = ""
    for line in re.split(r"(?<!\\)\n", run.stdout):
        text += line + "\n"
        if line.startswith(MAKE_WORD + " "):
            words = shlex.split(line.replace("\\\n", " "))[1:]
            if not any(word.startswith("-") for word in words):
                text += dry_run(root, words, depth + 1)
    return text.rstrip("\n") + "\n"


def recipe(root, target):
    # Absolute paths of the tree stand for the tree itself, wherever it is checked out.
    return re.sub(re.escape(str(root)) + r"(?![\w.-])", "<root>", dry_run(root, [target]))


# Record
def git(root, *arguments):
    run = subprocess.run(["git", "-C", str(root), *arguments], stdout=subprocess.PIPE,
                         stderr=subprocess.PIPE, text=True)
    if run.returncode != 0:
        raise CannotCheck(f"git {arguments[0]} failed in {root}: {run.stderr.strip()}")
    return run.stdout


def git_blob(path):
    data = path.read_bytes()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


# The tree is a checkout of the HEAD of the repository that the command runs in, or an archive of
# it (git archive HEAD | tar -x -C DIR). Every committed file must be there unchanged, and files
# that were never committed (build/) may be there too.
def write(root, record, release):
    folders, patterns, names, targets = RELEASES[release]
    commit = git(Path.cwd(), "rev-parse", "HEAD").strip()
    tracked = {}
    for entry in filter(None, git(Path.cwd(), "ls-tree", "-r", "-z", commit).split("\0")):
        meta, name = entry.split("\t", 1)
        tracked[name] = meta.split()[2]
    for name, blob in sorted(tracked.items()):
        if not (root / name).is_file() or git_blob(root / name) != blob:
            raise CannotCheck(f"{name} differs from commit {commit[:7]} in {root}")

    files = set()
    for folder in folders:
        found = folder_files(root, folder)
        if not found:
            raise CannotCheck(f"no files in {folder}")
        files.update(found)
    for pattern in patterns:
        found = [path.relative_to(root).as_posix() for path in root.glob(pattern) if path.is_file()]
        if not found:
            raise CannotCheck(f"nothing matches {pattern}")
        files.update(found)
    absent = [name for name in ABSENT if not (root / name).exists()]
    files.update(name for name in ABSENT if name != PENDING and name not in absent)
    untracked = sorted(files - set(tracked))
    if untracked:
        raise CannotCheck(f"{untracked[0]} is not committed")

    command = f"python3 scripts/release_inputs.py --release {release} --write {record}"
    lines = [f"# Generated by '{command}' from a clean checkout of commit {commit}; do not edit."]
    lines += [f"folder {folder}" for folder in folders]
    lines += [f"file {sha256((root / name).read_bytes())} {name}" for name in sorted(files)]
    lines += [f"absent {name}" for name in absent]
    text, rows = figure_rows(root / FIGURES, names)
    for name in names:
        if not any(row.startswith(name + ",") for row in rows):
            raise CannotCheck(f"{FIGURES} has no rows of {name}")
    lines.append(f"rows {sha256(text.encode())} {FIGURES} {' '.join(names)}")
    if PENDING not in absent:
        if PENDING not in tracked:
            raise CannotCheck(f"{PENDING} is not committed")
        held = held_pending(root / PENDING, later_names(names))
        lines.append(f"pending {sha256(held.encode())} {PENDING}")
    lines += [f"recipe {sha256(recipe(root, target).encode())} {target}" for target in targets]

    Path(record).parent.mkdir(parents=True, exist_ok=True)
    Path(record).write_text("\n".join(lines) + "\n")
    print(f"release inputs: {len(files)} files, {len(absent)} absent files and {len(targets)} "
          f"recipes of commit {commit[:7]} written to {record}")


# Check
def read_record(record):
    try:
        lines = Path(record).read_text().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read {record}: {error.strerror}")
    header = re.match(r"# Generated by .* commit ([0-9a-f]{40})\b", lines[0] if lines else "")
    if not header:
        raise CannotCheck(f"{record} has no header naming its commit")
    entries = {kind: [] for kind in FIELDS}
    for number, line in enumerate(lines[1:], 2):
        kind, *fields = line.split() or [""]
        count, more = FIELDS.get(kind, (0, False))
        if not count or len(fields) < count or (len(fields) > count and not more):
            raise CannotCheck(f"{record}:{number}: unreadable line")
        entries[kind].append(fields)
    if not entries["file"] or not entries["recipe"]:
        raise CannotCheck(f"{record} lists no files or no recipes")
    return header.group(1), entries


def check(root, record):
    commit, entries = read_record(record)
    later = later_names([name for _, _, *names in entries["rows"] for name in names])
    differences = []

    recorded = {name for _, name in entries["file"]}
    for digest, name in entries["file"]:
        path = root / name
        if not path.is_file():
            differences.append(f"missing {name}")
        elif sha256(path.read_bytes()) != digest:
            differences.append(f"changed {name}")
    for (folder,) in entries["folder"]:
        found = folder_files(root, folder)
        differences += [f"added {name}" for name in found if name not in recorded]
    for (name,) in entries["absent"]:
        if name == PENDING and (root / name).is_file():
            differences += pending_rows(root / name, later)
        elif (root / name).exists():
            differences.append(f"added {name}")
    for digest, name in entries["pending"]:
        if not (root / name).is_file():
            differences.append(f"missing {name}")
        elif sha256(held_pending(root / name, later).encode()) != digest:
            others = f" rows other than those of {' '.join(later)}" if later else ""
            differences.append(f"changed {name}{others}")

    for digest, name, *names in entries["rows"]:
        if not (root / name).is_file():
            differences.append(f"missing {name}")
        elif sha256(figure_rows(root / name, names)[0].encode()) != digest:
            differences.append(f"changed {name} rows of {' '.join(names)}")

    for digest, target in entries["recipe"]:
        if sha256(recipe(root, target).encode()) != digest:
            differences.append(f"changed recipe of make {target}")

    for line in differences:
        print(f"release inputs: {line}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"release inputs: {count} from {record} (commit {commit[:7]})")
        return 1
    figures = ", ".join(f"{name} rows" for _, name, *_ in entries["rows"] + entries["pending"])
    print(f"release inputs: {len(entries['file'])} files, {len(entries['absent'])} absent files, "
          f"{figures} and {len(entries['recipe'])} recipes match {record} (commit {commit[:7]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="tree to record or check (default: here)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="record the tree's inputs in FILE")
    action.add_argument("--check", metavar="FILE", help="compare the tree with the record in FILE")
    action.add_argument("--show-recipe", metavar="TARGET",
                        help="print the recipe text that is hashed")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.1",
                        help="release whose build inputs --write records along with the earlier "
                             "releases' (default: 1.1, which holds 1.0)")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    try:
        if not (root / "Makefile").is_file():
            raise CannotCheck(f"{root} has no Makefile")
        if arguments.write:
            write(root, arguments.write, arguments.release)
            return 0
        if arguments.show_recipe:
            print(recipe(root, arguments.show_recipe), end="")
            return 0
        return check(root, arguments.check)
    except (CannotCheck, OSError, UnicodeDecodeError) as error:
        action = "record" if arguments.write else "check"
        print(f"release inputs: cannot {action}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
