#!/usr/bin/env python3
# ============================================================================
# synth_stat.py  Logic cells and area per top-level module
# ============================================================================

import json
import re
import sys
from functools import lru_cache

hier_json, flat_netlist, liberty, top, output = sys.argv[1:6]

area = {}
text = open(liberty).read()
for name, body_area in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
    area[name] = float(body_area)
if not area:
    sys.exit(f"no cell areas read from {liberty}")

# Buffers and ties are left out of the logic count.
def is_logic(cell):
    return not re.match(r"sg13g2_(buf|tiehi|tielo)", cell)

def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None

modules = json.load(open(hier_json))["modules"]

@lru_cache(maxsize=None)
def tally(module):
    logic = flops = macros = 0
    logic_area = 0.0
    for cell in modules[module]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            sub = tally(kind)
            logic += sub[0]
            flops += sub[1]
            macros += sub[2]
            logic_area += sub[3]
        elif kind.startswith("RM_"):
            macros += 1
        elif kind in area:
            if is_logic(kind):
                logic += 1
                logic_area += area[kind]
            flops += is_flop(kind)
        else:
            sys.exit(f"cell type {kind} in {module} has no area")
    return logic, flops, macros, logic_area

rows = []
for name, cell in sorted(modules[top]["cells"].items()):
    kind = cell["type"]
    if kind in modules and not kind.startswith(("RM_", "sg13g2_")):
        rows.append((name.lstrip("\\"), kind.split("$")[0], *tally(kind)))

glue = [0, 0, 0, 0.0]
for cell in modules[top]["cells"].values():
    kind = cell["type"]
    if kind in area and is_logic(kind):
        glue[0] += 1
        glue[3] += area[kind]
        glue[1] += is_flop(kind)

flat = {}
for line in open(flat_netlist):
    match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", line)
    if match:
        flat[match.group(1)] = flat.get(match.group(1), 0) + 1
if not flat:
    sys.exit(f"no cells read from {flat_netlist}")

flat_logic = sum(count for cell, count in flat.items() if cell.startswith("sg13g2_") and is_logic(cell))
flat_area = sum(count * area[cell] for cell, count in flat.items() if cell.startswith("sg13g2_") and is_logic(cell))
flat_buffers = sum(count for cell, count in flat.items() if re.match(r"sg13g2_buf", cell))
flat_ties = sum(count for cell, count in flat.items() if re.match(r"sg13g2_tie", cell))
flat_flops = sum(count for cell, count in flat.items() if is_flop(cell))

with open(output, "w") as report:
    report.write("Logic cells per top-level module (hierarchical run, buffers and ties left out)\n\n")
    report.write(f"{'instance':<22} {'module':<16} {'cells':>8} {'flops':>7} {'macros':>7} {'area_um2':>11}\n")
    for name, module, logic, flops, macros, logic_area in rows:
        report.write(f"{name:<22} {module:<16} {logic:>8} {flops:>7} {macros:>7} {logic_area:>11.0f}\n")
    report.write(f"{'(top glue)':<22} {top:<16} {glue[0]:>8} {glue[1]:>7} {0:>7} {glue[3]:>11.0f}\n")
    total = [sum(row[i] for row in rows) + (glue[i - 2] if i < 5 else 0) for i in range(2, 5)]
    total_area = sum(row[5] for row in rows) + glue[3]
    report.write(f"{'total':<22} {'':<16} {total[0]:>8} {total[1]:>7} {total[2]:>7} {total_area:>11.0f}\n\n")
    report.write("Flat netlist of the flow (ORFS synthesis)\n\n")
    report.write(f"{'logic cells':<22} {flat_logic:>8}\n")
    report.write(f"{'logic area um2':<22} {flat_area:>8.0f}\n")
    report.write(f"{'flops':<22} {flat_flops:>8}\n")
    report.write(f"{'buffers':<22} {flat_buffers:>8}\n")
    report.write(f"{'ties':<22} {flat_ties:>8}\n")
    report.write(f"{'macros':<22} {sum(c for k, c in flat.items() if k.startswith('RM_')):>8}\n")
print(open(output).read())
