#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vdda_drop.py   Static drop of the PLL supply from sign-off's files
# ------------------------------------------------------------------------------

import csv
import sys
from pathlib import Path

SUPPLY_V  = 0.63
LIMIT_PCT = 2.0


def fail(reason):
    print(f"VDDA FAIL {reason}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: vdda_drop.py SIGNOFF_OUT")
voltage_file = Path(sys.argv[1]) / "ir" / "VDDA.voltage.csv"
if not voltage_file.is_file():
    fail(f"missing file {voltage_file}")

# Columns
with voltage_file.open(newline="") as handle:
    rows = list(csv.reader(handle))
if len(rows) < 2:
    fail(f"{voltage_file} holds no data")
header = [name.strip().lower() for name in rows[0]]
voltage_columns = [index for index, name in enumerate(header) if "volt" in name]
if len(voltage_columns) != 1:
    fail(f"no single voltage column in the header {rows[0]}")
column = voltage_columns[0]

# Every line must parse
voltages = []
for number, row in enumerate(rows[1:], start=2):
    if not row:
        continue
    if len(row) != len(header):
        fail(f"line {number} has {len(row)} fields, the header {len(header)}")
    try:
        voltages.append(float(row[column]))
    except ValueError:
        fail(f"line {number}: voltage '{row[column]}' is not a number")
if not voltages:
    fail(f"{voltage_file} holds no voltages")

# The file holds the PLL's pins alone, so each must lie below the supply of
# the sign-off corner
highest = max(voltages)
lowest = min(voltages)
if highest > SUPPLY_V or lowest <= 0.0:
    fail(f"voltages from {lowest:.4f} to {highest:.4f} V do not fit the {SUPPLY_V} V supply")

drop_mv = 1000.0 * (SUPPLY_V - lowest)
drop_pct = 100.0 * (SUPPLY_V - lowest) / SUPPLY_V
print(f"VDDA {len(voltages)} points, lowest {lowest:.4f} V, "
      f"drop {drop_mv:.2f} mV ({drop_pct:.2f}%), limit {LIMIT_PCT:.0f}%")
if drop_pct > LIMIT_PCT:
    fail(f"drop {drop_pct:.2f}% above {LIMIT_PCT:.0f}%")
print("VDDA PASS")
