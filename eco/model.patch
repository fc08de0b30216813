diff -ruN a/model/cedar_emt.py b/model/cedar_emt.py
--- a/model/cedar_emt.py
+++ b/model/cedar_emt.py
@@ -8,6 +8,7 @@
 WRITE_KEY = 3
 READ = 4
 SEED = 5
+STATUS = 6
 
 WAY0 = 0
 WAY1 = 1
@@ -31,6 +32,7 @@
 DATA_MASK = (1 << 120) - 1
 VALID_BIT = 118
 HINT_BIT = 119
+COUNT_LIMIT = 0xFFFF
 
 
 def field(value, high, low):
@@ -119,6 +121,8 @@
 
     def reset(self):
         self.staged = None
+        self.corrected_count = 0
+        self.uncorrectable_count = 0
         self.seeds = [self.size.default_seed(select) for select in range(3)]
         slots = self.size.slots
         self.tables = [[0] * (buckets * slots) for buckets in self.size.buckets]
@@ -189,8 +193,25 @@
             self.seeds[select] = beat & ((1 << self.size.seed_bits[select]) - 1)
             return result(op, select << 116)
 
+        # the counts go in when the result leaves
+        if op == STATUS:
+            return result(op)
+
         return result(op, UNKNOWN_OPCODE, error=True)
 
+    def leave(self, value):
+        """Count a result as it enters the output registers, and fill in a STATUS result."""
+        if field(value, 127, 124) == STATUS:
+            value |= self.uncorrectable_count << 16 | self.corrected_count
+            self.corrected_count = 0
+            self.uncorrectable_count = 0
+            return value
+        if value >> 120 & 1:
+            self.corrected_count = min(self.corrected_count + 1, COUNT_LIMIT)
+        if value >> 121 & 1:
+            self.uncorrectable_count = min(self.uncorrectable_count + 1, COUNT_LIMIT)
+        return value
+
     def probe(self, key, tables):
         """Read and correct every slot of the tables' buckets for one key."""
         hit = None
@@ -230,11 +251,15 @@
     model = CedarEmt(slots)
     pending = []
     done = []
+
+    def leave(load, capture, value):
+        done.append((load, capture, model.leave(value)))
+
     reset_until = None
     for event in sorted(events, key=lambda item: item[0]):
         cycle, kind = event[0], event[1]
         while pending and pending[0][0] < cycle:
-            done.append(pending.pop(0))
+            leave(*pending.pop(0))
         if kind == "reset":
             if event[2] < MINIMUM_RESET:
                 raise ValueError(f"reset of {event[2]} cycles at {cycle} is below the minimum")
@@ -251,4 +276,6 @@
             pending.append((cycle + LATENCY, cycle, model.execute(event[2])))
         else:
             raise ValueError(f"unknown event {kind}")
-    return done + pending
+    for item in pending:
+        leave(*item)
+    return done
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -2,6 +2,7 @@
 """Check the directed cases against the model and write them as testbench vectors."""
 
 import argparse
+import os
 import pathlib
 import random
 import sys
@@ -25,7 +26,7 @@
 FAULT_SETTLE = 30
 
 OPCODES = {"lookup": emt.LOOKUP, "head": emt.WRITE_HEAD, "write": emt.WRITE_KEY,
-           "read": emt.READ, "seed": emt.SEED}
+           "read": emt.READ, "seed": emt.SEED, "status": emt.STATUS}
 
 
 class CaseError(Exception):
@@ -45,9 +46,15 @@
         if select == 3:
             return 0
         return ((1 << 8) - 1) << 114 | ((1 << 114) - 1) & ~((1 << size.seed_bits[select]) - 1)
+    if op == emt.STATUS:
+        return (1 << 124) - 1
     return 0
 
 
+def shown_path(path):
+    return os.path.relpath(path)
+
+
 class Case:
     def __init__(self, path, size):
         self.path = path
@@ -58,7 +65,7 @@
         self.fill = random.Random(f"{self.name}:{size.slots}")
 
     def fail(self, number, message):
-        raise CaseError(f"{self.path.relative_to(ROOT)}:{number}: {message}")
+        raise CaseError(f"{shown_path(self.path)}:{number}: {message}")
 
     def value(self, text, number):
         def hash_function(select):
@@ -109,7 +116,10 @@
         op = OPCODES[kind]
         beat = op << 124
 
-        if kind in ("lookup", "write"):
+        if kind == "status":
+            if len(words) != 1:
+                self.fail(number, "status takes no arguments")
+        elif kind in ("lookup", "write"):
             if len(words) != 2:
                 self.fail(number, f"{kind} takes one key")
             key = self.value(words[1], number)
@@ -184,6 +194,10 @@
             expected = emt.result(op, payload, **status)
         elif kind == "seeded":
             expected = emt.result(op, self.take(fields, "select", number, 2) << 116)
+        elif kind == "status":
+            counts = {name: self.take(fields, name, number, 16) if name in fields else 0
+                      for name in ("corrected", "uncorrectable")}
+            expected = emt.result(op, counts["uncorrectable"] << 16 | counts["corrected"])
         else:
             self.fail(number, f"unknown expectation '{kind}'")
         if fields or flags:
@@ -272,19 +286,26 @@
     for capture, (number, expected) in sorted(expectations.items()):
         actual = seen.get(capture)
         if actual != expected:
-            errors.append(f"{case.path.relative_to(ROOT)}:{number}: SLOTS={case.size.slots} "
+            errors.append(f"{shown_path(case.path)}:{number}: SLOTS={case.size.slots} "
                           f"expected {shown(expected)}, model gives {shown(actual)}")
     return errors
 
 
-def build(slots):
+def case_paths(cases):
+    """The cases of the folder and of its status folder, where a case replaces its namesake."""
+    paths = {path.stem: path for path in cases.glob("*.case")}
+    paths.update({path.stem: path for path in (cases / "status").glob("*.case")})
+    return [paths[name] for name in sorted(paths)]
+
+
+def build(slots, cases):
     size = emt.Sizing(slots)
     stimulus = []
     expected = []
     names = []
     errors = []
     cycle = 0
-    for path in sorted(CASES.glob("*.case")):
+    for path in case_paths(cases):
         case = Case(path, size)
         events, expectations, end = case.parse(cycle)
         if not case.applies:
@@ -321,15 +342,23 @@
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES,
+                        help="folder of the directed cases, with the release 1.1 ones in status/")
+    parser.add_argument("--vectors", type=pathlib.Path, default=VECTORS,
+                        help="folder of the vectors to write or check")
     parser.add_argument("--check", action="store_true",
-                        help="only verify that the committed vectors are current")
+                        help="only verify that the vectors in the folder are current")
     arguments = parser.parse_args()
 
+    if not case_paths(arguments.cases):
+        print(f"make_vectors: no cases in {shown_path(arguments.cases)}", file=sys.stderr)
+        return 1
+
     errors = []
     outputs = {}
     try:
         for slots in (4, 2):
-            found, files = build(slots)
+            found, files = build(slots, arguments.cases)
             errors += found
             outputs.update(files)
     except CaseError as error:
@@ -343,18 +372,18 @@
 
     stale = []
     for name, text in outputs.items():
-        path = VECTORS / name
+        path = arguments.vectors / name
         if arguments.check:
             if not path.exists() or path.read_text() != text:
                 stale.append(name)
         else:
-            VECTORS.mkdir(parents=True, exist_ok=True)
+            arguments.vectors.mkdir(parents=True, exist_ok=True)
             path.write_text(text)
     if stale:
         print(f"make_vectors: stale vectors {stale}, rerun model/make_vectors.py",
               file=sys.stderr)
         return 1
-    print(f"make_vectors: {len(list(CASES.glob('*.case')))} cases agree with the model")
+    print(f"make_vectors: {len(case_paths(arguments.cases))} cases agree with the model")
     return 0
 
 
