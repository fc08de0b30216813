#!/usr/bin/env python3
"""Record of the inputs of the release 1.0 and 1.1 builds, and the check of a tree against it."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Inputs
# A new file in these folders is a new input, because the builds copy, glob or scan them whole.
FOLDERS = ["eco", "model", "rtl", "tb", "tests/cases"]

FILES = [
    "constraints/*.sdc",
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
# pending list names. A pending list may stand if each of its rows is the project's own (a key
# without a colon) or names a later release's configuration alone.
ABSENT = ["GNUmakefile", "makefile", "signoff/pending"]
PENDING = "signoff/pending"
LATER_NAMES = ["cedar_emt_1_2"]

# The record check of sign-off reads only the rows of its own configuration.
FIGURES = "runs/signoff.csv"
FIGURE_NAMES = ["cedar_emt", "cedar_emt_eco"]

TARGETS = ["final", "eco-layout", "eco-synth"]

SKIPPED = {"__pycache__"}

# Documents in these folders: no build reads them, and later releases keep adding to them (the
# bench's README states each release's mutant figures).
DOCUMENTS = ".rst"

# Fields after the kind of each record line, and whether more may follow
FIELDS = {"folder": (1, False), "file": (2, False), "absent": (1, False), "rows": (3, True),
          "recipe": (2, False)}


class CannotCheck(Exception):
    pass


def pending_rows(path):
    """Rows of a pending list that could cover a check of release 1.0 or 1.1."""
    found = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key and key.split(":")[0] not in LATER_NAMES:
            found.append(f"pending row {key} in {PENDING} may cover a check of release 1.0 or 1.1")
    return found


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
def recipe(root, target):
    make = shutil.which("make")
    if make is None:
        raise CannotCheck("make is not installed")
    run = subprocess.run(
        [make, "-r", "-n", "--no-print-directory", target, "SHELL=/bin/true", "MAKE=true"],
        cwd=root, env={"PATH": "/usr/bin:/bin", "LC_ALL": "C"},
        stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run.returncode != 0 or not run.stdout.strip():
        detail = run.stderr.strip().splitlines()[-1:] or ["no output"]
        raise CannotCheck(f"dry run of make {target} failed: {detail[0]}")

    # Absolute paths of the tree stand for the tree itself, wherever it is checked out.
    return re.sub(re.escape(str(root)) + r"(?![\w.-])", "<root>", run.stdout)


# Record
def git(root, *arguments):
    run = subprocess.run(["git", "-C", str(root), *arguments], stdout=subprocess.PIPE,
                         stderr=subprocess.PIPE, text=True)
    if run.returncode != 0:
        raise CannotCheck(f"git {arguments[0]} failed in {root}: {run.stderr.strip()}")
    return run.stdout


def write(root, record):
    if git(root, "status", "--porcelain", "--untracked-files=no").strip():
        raise CannotCheck(f"{root} has uncommitted changes")
    commit = git(root, "rev-parse", "HEAD").strip()
    tracked = set(git(root, "ls-files").splitlines())

    files = set()
    for folder in FOLDERS:
        found = folder_files(root, folder)
        if not found:
            raise CannotCheck(f"no files in {folder}")
        files.update(found)
    for pattern in FILES:
        found = [path.relative_to(root).as_posix() for path in root.glob(pattern) if path.is_file()]
        if not found:
            raise CannotCheck(f"nothing matches {pattern}")
        files.update(found)
    absent = []
    for name in ABSENT:
        (files.add if (root / name).exists() else absent.append)(name)
    untracked = sorted(files - tracked)
    if untracked:
        raise CannotCheck(f"{untracked[0]} is not committed")

    lines = [f"# Generated by 'python3 scripts/release_inputs.py --write {record}' "
             f"from a clean checkout of commit {commit}; do not edit."]
    lines += [f"folder {folder}" for folder in FOLDERS]
    lines += [f"file {sha256((root / name).read_bytes())} {name}" for name in sorted(files)]
    lines += [f"absent {name}" for name in absent]
    text, rows = figure_rows(root / FIGURES, FIGURE_NAMES)
    for name in FIGURE_NAMES:
        if not any(row.startswith(name + ",") for row in rows):
            raise CannotCheck(f"{FIGURES} has no rows of {name}")
    lines.append(f"rows {sha256(text.encode())} {FIGURES} {' '.join(FIGURE_NAMES)}")
    lines += [f"recipe {sha256(recipe(root, target).encode())} {target}" for target in TARGETS]

    Path(record).parent.mkdir(parents=True, exist_ok=True)
    Path(record).write_text("\n".join(lines) + "\n")
    print(f"release inputs: {len(files)} files, {len(absent)} absent files and {len(TARGETS)} "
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
            differences += pending_rows(root / name)
        elif (root / name).exists():
            differences.append(f"added {name}")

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
    figures = ", ".join(f"{name} rows" for _, name, *_ in entries["rows"])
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
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    try:
        if not (root / "Makefile").is_file():
            raise CannotCheck(f"{root} has no Makefile")
        if arguments.write:
            write(root, arguments.write)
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
