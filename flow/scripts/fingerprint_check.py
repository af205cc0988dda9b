#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fingerprint_check.py   Built placement fingerprint against the base
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

SINGLE_KINDS = ("design", "units", "die", "core", "cells", "pins")
NAMED_KINDS  = ("macro", "master", "row")
SHOWN_LINES  = 20


def fail(reason):
    print(f"FINGERPRINT FAIL {reason}")
    sys.exit(1)


def read_fingerprint(path, role):
    if not path.is_file():
        fail(f"no {role} fingerprint {path}")
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] in SINGLE_KINDS and len(fields) > 1:
            key, value = fields[0], fields[1:]
        elif fields[0] in NAMED_KINDS and len(fields) > 2:
            key, value = " ".join(fields[:2]), fields[2:]
        else:
            fail(f"{path}:{number} unparsed line: {line}")
        if key in entries:
            fail(f"{path}:{number} {key} given twice")
        entries[key] = value
    if not entries:
        fail(f"{path} holds no entries")
    return entries


def described(key, value):
    if key.startswith("row ") and len(value) == 3:
        return f"y {value[0]}, {value[1]} cells, md5 {value[2]}"
    if key.startswith("master ") and len(value) == 1:
        return f"{value[0]} instances"
    return " ".join(value)


if len(sys.argv) != 3:
    fail("usage: fingerprint_check.py BASE BUILT")
base_file = Path(sys.argv[1])
built_file = Path(sys.argv[2])
base = read_fingerprint(base_file, "base")
built = read_fingerprint(built_file, "built")

# ==============================================================================
# Entries in the base's order, then those only in the build
# ==============================================================================

differences = []
for key, value in base.items():
    if key not in built:
        differences.append((key, f"{key} only in the base: {described(key, value)}"))
    elif built[key] != value:
        differences.append((key, f"{key} differs: base {described(key, value)}; built {described(key, built[key])}"))
for key, value in built.items():
    if key not in base:
        differences.append((key, f"{key} only in the build: {described(key, value)}"))

print(f"fingerprint: base {base_file}, {len(base)} entries")
print(f"fingerprint: built {built_file}, {len(built)} entries")
for key, text in differences[:SHOWN_LINES]:
    print(f"fingerprint: {text}")
if len(differences) > SHOWN_LINES:
    print(f"fingerprint: {len(differences) - SHOWN_LINES} more differences not shown")
if len(differences) == 1:
    fail(f"1 entry differs from the base: {differences[0][0]}")
if differences:
    fail(f"{len(differences)} entries differ from the base, the first is {differences[0][0]}")
print(f"FINGERPRINT MATCH {len(base)} entries equal the base")
