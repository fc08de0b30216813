#!/usr/bin/env python3
"""Check the directed cases against the model and write them as testbench vectors."""

import argparse
import pathlib
import random
import sys

import cedar_emt as emt

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"

# stimulus entry kinds
END = 0
REQUEST = 1
RESET = 2
FAULT_KEY = 3
FAULT_ARM = 4
FAULT_OFF = 5
CASE = 6

DRAIN = 30
FAULT_SETTLE = 30

OPCODES = {"lookup": emt.LOOKUP, "head": emt.WRITE_HEAD, "write": emt.WRITE_KEY,
           "read": emt.READ, "seed": emt.SEED}


class CaseError(Exception):
    pass


def ignored_bits(op, beat, size):
    """Mask of the request bits that the opcode leaves unread."""
    if op in (emt.LOOKUP, emt.WRITE_KEY):
        return ((1 << 20) - 1) << 104
    if op == emt.WRITE_HEAD:
        return ((1 << 92) - 1) << 16
    if op == emt.READ:
        return (1 << 108) - 1
    if op == emt.SEED:
        select = emt.field(beat, 123, 122)
        if select == 3:
            return 0
        return ((1 << 8) - 1) << 114 | ((1 << 114) - 1) & ~((1 << size.seed_bits[select]) - 1)
    return 0


class Case:
    def __init__(self, path, size):
        self.path = path
        self.name = path.stem
        self.size = size
        self.names = {}
        self.applies = True
        self.fill = random.Random(f"{self.name}:{size.slots}")

    def fail(self, number, message):
        raise CaseError(f"{self.path.relative_to(ROOT)}:{number}: {message}")

    def value(self, text, number):
        def hash_function(select):
            def bucket(key, seed=None):
                return self.size.bucket(key, select, seed)
            return bucket

        scope = dict(self.names)
        scope.update(SLOTS=self.size.slots, WAY_BUCKETS=self.size.buckets[0],
                     OVERFLOW_BUCKETS=self.size.buckets[2], h0=hash_function(0),
                     h1=hash_function(1), h2=hash_function(2),
                     bit=lambda *positions: sum(1 << position for position in positions))
        try:
            return int(eval(text, {"__builtins__": {}}, scope))
        except Exception as error:
            self.fail(number, f"cannot evaluate '{text}': {error}")

    def arguments(self, words, number):
        fields = {}
        flags = set()
        for word in words:
            if "=" in word:
                name, text = word.split("=", 1)
                fields[name] = self.value(text, number)
            else:
                flags.add(word)
        return fields, flags

    def take(self, fields, name, number, width):
        if name not in fields:
            self.fail(number, f"missing {name}=")
        value = fields.pop(name)
        if not 0 <= value < 1 << width:
            self.fail(number, f"{name}={value} does not fit in {width} bits")
        return value

    def request(self, words, number):
        kind = words[0]
        if kind == "raw":
            if len(words) != 2:
                self.fail(number, "raw takes one 128-bit value")
            beat = self.value(words[1], number)
            if not 0 <= beat < 1 << 128:
                self.fail(number, "raw beat does not fit in 128 bits")
            return beat
        if kind not in OPCODES:
            self.fail(number, f"unknown request '{kind}'")
        op = OPCODES[kind]
        beat = op << 124

        if kind in ("lookup", "write"):
            if len(words) != 2:
                self.fail(number, f"{kind} takes one key")
            key = self.value(words[1], number)
            if not 0 <= key < 1 << 104:
                self.fail(number, "key does not fit in 104 bits")
            beat |= key
        else:
            fields, flags = self.arguments(words[1:], number)
            if kind == "seed":
                beat |= self.take(fields, "select", number, 2) << 122
                beat |= self.take(fields, "value", number, 114)
            else:
                beat |= self.take(fields, "table", number, 2) << 122
                beat |= self.take(fields, "bucket", number, 12) << 110
                beat |= self.take(fields, "slot", number, 2) << 108
            if kind == "head":
                beat |= self.take(fields, "index", number, 14)
                beat |= int("valid" in flags) << 14 | int("hint" in flags) << 15
                flags -= {"valid", "hint"}
            if fields or flags:
                self.fail(number, f"unexpected {sorted(fields) + sorted(flags)}")

        return beat | self.fill.getrandbits(128) & ignored_bits(op, beat, self.size)

    def expectation(self, words, beat, number):
        if not words:
            self.fail(number, "missing expectation after =>")
        kind = words[0]
        op = emt.field(beat, 127, 124)
        if kind == "none":
            return None
        if kind == "result":
            return self.value(words[1], number)

        if kind == "error":
            if len(words) < 2:
                self.fail(number, "error takes a code")
            fields, flags = self.arguments(words[2:], number)
            expected = emt.result(op, self.value(words[1], number), error=True,
                                  discarded="discarded" in flags)
            if fields or flags - {"discarded"}:
                self.fail(number, f"unexpected {sorted(fields) + sorted(flags)}")
            return expected

        fields, flags = self.arguments(words[1:], number)
        status = {"uncorrectable": "uncorrectable" in flags, "corrected": "corrected" in flags}
        if kind in ("hit", "miss", "data"):
            flags -= set(status)
        if kind == "ack":
            expected = emt.result(op, discarded="discarded" in flags)
            flags -= {"discarded"}
        elif kind == "written":
            expected = emt.result(op, emt.location(self.take(fields, "table", number, 2),
                                                   self.take(fields, "bucket", number, 12),
                                                   self.take(fields, "slot", number, 2)))
        elif kind in ("hit", "miss"):
            payload = int("reissued" in flags) << 118
            flags -= {"reissued"}
            if kind == "hit":
                payload |= 1 << 119 | emt.location(self.take(fields, "table", number, 2),
                                                   self.take(fields, "bucket", number, 12),
                                                   self.take(fields, "slot", number, 2))
                payload |= self.take(fields, "index", number, 14)
            expected = emt.result(op, payload, **status)
        elif kind == "data":
            payload = fields.pop("key", 0) | fields.pop("index", 0) << 104
            payload |= int("valid" in flags) << 118 | int("hint" in flags) << 119
            payload ^= fields.pop("xor", 0)
            flags -= {"valid", "hint"}
            if not 0 <= payload < 1 << 120:
                self.fail(number, "data does not fit in 120 bits")
            expected = emt.result(op, payload, **status)
        elif kind == "seeded":
            expected = emt.result(op, self.take(fields, "select", number, 2) << 116)
        else:
            self.fail(number, f"unknown expectation '{kind}'")
        if fields or flags:
            self.fail(number, f"unexpected {sorted(fields) + sorted(flags)}")
        return expected

    def parse(self, start):
        """Return (events, expectations, next free cycle); expectations map capture to result."""
        cycle = start
        events = [(cycle, "reset", emt.MINIMUM_RESET)]
        cycle += emt.MINIMUM_RESET
        expectations = {}
        writes = []
        fault_key = None

        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            request_text, arrow, expect_text = text.partition("=>")
            words = request_text.split()
            kind = words[0]
            if kind in ("define", "idle", "reset", "fault", "only") and len(words) < 2:
                self.fail(number, f"{kind} needs an argument")

            if kind == "define":
                if len(words) != 3:
                    self.fail(number, "define takes a name and a value")
                self.names[words[1]] = self.value(words[2], number)
            elif kind == "only":
                fields, flags = self.arguments(words[1:], number)
                if flags or set(fields) != {"slots"}:
                    self.fail(number, "only takes slots=N")
                self.applies = fields["slots"] == self.size.slots
            elif kind == "idle":
                cycle += self.value(words[1], number)
            elif kind == "reset":
                length = self.value(words[1], number)
                if length < emt.MINIMUM_RESET:
                    self.fail(number, f"reset must be at least {emt.MINIMUM_RESET} cycles")
                events.append((cycle, "reset", length))
                cycle += length
            elif kind == "fault":
                # the macro write lands some cycles after capture, so a write in flight
                # must not see the fault change under it
                if words[1:] == ["off"]:
                    event = (cycle, "unfault")
                    keys = {fault_key}
                    fault_key = None
                else:
                    fields, flags = self.arguments(words[1:], number)
                    if flags or set(fields) != {"key", "mask"}:
                        self.fail(number, "fault takes key= and mask=, or off")
                    if fields["key"] == 0:
                        self.fail(number, "fault key 0 would hit the reset clear writes")
                    event = (cycle, "fault", fields["key"], fields["mask"])
                    keys = {fault_key, fields["key"]}
                    fault_key = fields["key"]
                for written, key in writes:
                    if key in keys and cycle - written < FAULT_SETTLE:
                        self.fail(number, f"fault change {cycle - written} cycles after a "
                                          f"WRITE_KEY of its key, needs {FAULT_SETTLE}")
                events.append(event)
            else:
                if not arrow:
                    self.fail(number, "a request needs '=> expectation'")
                beat = self.request(words, number)
                events.append((cycle, "request", beat))
                expectations[cycle] = (number, self.expectation(expect_text.split(), beat,
                                                                number))
                if emt.field(beat, 127, 124) == emt.WRITE_KEY:
                    writes.append((cycle, emt.field(beat, 103, 0)))
                cycle += 1

        events.append((cycle + DRAIN, "unfault"))
        return events, expectations, cycle + DRAIN


def shown(value):
    return "none" if value is None else f"{value:032x}"


def check_case(case, events, expectations):
    seen = {capture: value for _, capture, value in emt.run(events, case.size.slots)}
    errors = []
    for capture, (number, expected) in sorted(expectations.items()):
        actual = seen.get(capture)
        if actual != expected:
            errors.append(f"{case.path.relative_to(ROOT)}:{number}: SLOTS={case.size.slots} "
                          f"expected {shown(expected)}, model gives {shown(actual)}")
    return errors


def build(slots):
    size = emt.Sizing(slots)
    stimulus = []
    expected = []
    names = []
    errors = []
    cycle = 0
    for path in sorted(CASES.glob("*.case")):
        case = Case(path, size)
        events, expectations, end = case.parse(cycle)
        if not case.applies:
            continue
        errors += check_case(case, events, expectations)
        names.append(case.name)
        stimulus.append((CASE, cycle, len(names)))
        for event in events:
            if event[1] == "request":
                stimulus.append((REQUEST, event[0], event[2]))
            elif event[1] == "reset":
                stimulus.append((RESET, event[0], event[2]))
            elif event[1] == "fault":
                stimulus.append((FAULT_KEY, event[0], event[2]))
                stimulus.append((FAULT_ARM, event[0], event[3]))
            else:
                stimulus.append((FAULT_OFF, event[0], 0))
        for capture, (_, value) in sorted(expectations.items()):
            if value is not None:
                expected.append((capture + emt.LATENCY, value))
        cycle = end
    stimulus.append((END, cycle, 0))
    expected.append((0xFFFFFFFF, 0))

    header = [f"// Generated by model/make_vectors.py from tests/cases, SLOTS = {slots}",
              *(f"// case {number} {name}" for number, name in enumerate(names, 1))]
    stimulus_text = "\n".join(header + [f"{kind:02x}{at:06x}{data:032x}"
                                        for kind, at, data in stimulus]) + "\n"
    expected_text = "\n".join(header + [f"{at:08x}{data:032x}"
                                        for at, data in expected]) + "\n"
    return errors, {f"cases_slots{slots}.stim.hex": stimulus_text,
                    f"cases_slots{slots}.expect.hex": expected_text}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="only verify that the committed vectors are current")
    arguments = parser.parse_args()

    errors = []
    outputs = {}
    try:
        for slots in (4, 2):
            found, files = build(slots)
            errors += found
            outputs.update(files)
    except CaseError as error:
        print(f"make_vectors: {error}", file=sys.stderr)
        return 1
    if errors:
        print("\n".join(errors), file=sys.stderr)
        print(f"make_vectors: {len(errors)} expectations disagree with the model",
              file=sys.stderr)
        return 1

    stale = []
    for name, text in outputs.items():
        path = VECTORS / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            VECTORS.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print(f"make_vectors: stale vectors {stale}, rerun model/make_vectors.py",
              file=sys.stderr)
        return 1
    print(f"make_vectors: {len(list(CASES.glob('*.case')))} cases agree with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
