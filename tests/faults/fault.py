"""Damaged copies of built files, and a run of the check that must catch them."""

import argparse
import os
import re
import subprocess
import sys

RESULTS = "build/flow/results/asap7/cedar_emt/base"
PLACED_DEF = os.environ.get("PLACED_DEF", f"{RESULTS}/3_place.odb.def")
SCAN_ORDER = os.environ.get("SCAN_ORDER", f"{RESULTS}/scan_chains.txt")
NETLIST = os.environ.get("NETLIST", "build/synth/cedar_emt.v")
FAULTS = "build/checks/faults"

LAYOUT_CHECK = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit"]


def statement(text, section, name):
    """Span of the statement of one object in a DEF section."""
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    match = re.compile(rf"^\s*- {re.escape(name)}\s.*?;\s*$", re.M | re.S).search(text, start, end)
    if not match:
        raise SystemExit(f"fault: {name} is not in the DEF's {section}")
    return match.start(), match.end()


def bump_count(text, section, added):
    """Raise the count on the header line of a DEF section."""
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + added} ;",
                  text, count=1, flags=re.M)


def add_components(text, beside, master, names):
    """New cells of one master, placed where an existing component stands."""
    start, end = statement(text, "COMPONENTS", beside)
    place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text[start:end])
    cells = "".join(f"\n    - {name} {master} + PLACED ( {place.group(1)} {place.group(2)} ) N ;"
                    for name in names)
    text = text[:end] + cells + text[end:]
    return bump_count(text, "COMPONENTS", len(names))


def add_nets(text, nets):
    """New net statements at the head of the NETS section."""
    header = re.compile(r"^NETS \d+ ;", re.M).search(text)
    text = text[:header.end()] + "".join(nets) + text[header.end():]
    return bump_count(text, "NETS", len(nets))


def check(command, environment, target):
    """Output and exit status of the check on one file."""
    command = [part.replace("{file}", target) for part in command]
    environment = {key: value.replace("{file}", target) for key, value in environment.items()}
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    return result.stdout + result.stderr, result.returncode


def run(name, source, damage, command, environment, says):
    """Damage a copy of source, or source itself with --in-place, and run the check on the copy."""
    parser = argparse.ArgumentParser(description=f"fault {name}")
    parser.add_argument("--in-place", action="store_true",
                        help="damage the built file itself and run nothing, as the sign-off fault build does")
    arguments = parser.parse_args()

    if not os.path.isfile(source):
        print(f"fault {name}: {source} is not built")
        return 2
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    damaged = damage(text)
    if damaged == text:
        print(f"fault {name}: the damage changed nothing in {source}")
        return 2

    if arguments.in_place:
        target = source
    else:
        os.makedirs(FAULTS, exist_ok=True)
        target = os.path.join(FAULTS, name + os.path.splitext(source)[1])
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(damaged)
    if arguments.in_place:
        print(f"fault {name}: damaged {target}")
        return 0

    # The clean file must not give the message, or the damage would prove nothing.
    clean, _ = check(command, environment, source)
    if says in clean:
        print(f"fault {name}: the clean {source} already gives '{says}'")
        return 2

    output, status = check(command, environment, target)
    lines = [line for line in output.splitlines() if line.startswith(("FAIL", "PASS", "ERROR"))]
    if status == 1 and says in output:
        print(f"fault {name}: caught, the check exited 1 and said")
        for line in lines:
            if line.startswith("FAIL"):
                print(f"  {line}")
        return 0
    print(f"fault {name}: NOT caught, the check exited {status}")
    for line in lines or output.splitlines()[-20:]:
        print(f"  {line}")
    return 1


def main(name, source, damage, command, environment, says):
    sys.exit(run(name, source, damage, command, environment, says))
