#!/usr/bin/env python3
# ==============================================================================
# mission_results.py
# Mission results record from a sign-off run
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys
import textwrap
import tomllib

NAME = "mission_results"


class Missing(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"'{text}' in {where} is not a number")


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{where} has no line matching '{pattern}'")
    return match


# ------------------------------------------------------------------------------
# Sign-off output
# ------------------------------------------------------------------------------

class Signoff:
    def __init__(self, folder):
        self.folder = folder
        path = folder / "report.json"
        try:
            self.report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path} can't be read: {error}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.report:
                raise Missing(f"{path} has no '{key}'")

    def figure(self, key):
        value = self.report["figures"].get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"report.json has no figure {key}")
        return float(value)

    def check(self, name):
        check = self.report["checks"].get(name)
        if check is None:
            raise Missing(f"report.json has no check {name}")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item["name"] == item_name:
                return item
        raise Missing(f"report.json check {check_name} has no item {item_name}")

    def corners(self):
        names = set()
        for key in self.report["figures"]:
            match = re.fullmatch(r"clock_arrival_clk_core_func_(\w+)_ns", key)
            if match:
                names.add(match.group(1))
        if not names:
            raise Missing("report.json names no corner (no clock_arrival_clk_core_func_*_ns)")
        order = {"slow": 0, "typ": 1, "fast": 2}
        return sorted(names, key=lambda name: (order.get(name.split("_")[0], 3), name))


def bench_workload(signoff):
    path = signoff.folder / "bench" / "run.test=workload.log"
    text = read_text(path)
    search(r"^BENCH PASS", text, path)
    figures = {}
    for key in ("valid_cycles_per_pixel", "traffic_start_ns", "traffic_end_ns", "latency_cycles"):
        figures[key] = number(search(rf"^FIGURE {key} (\S+)", text, path).group(1), path)
        recorded = signoff.figure(f"bench_{key}")
        if abs(recorded - figures[key]) > 1e-6 * max(1.0, abs(recorded)):
            raise Missing(f"{path} gives {key} {figures[key]}, report.json {recorded}")
    figures["pixels"] = int(search(r"^case workload: (\d+) pixels compared", text, path).group(1))
    return figures, path


def ir_rail(signoff, rail):
    path = signoff.folder / "ir" / f"{rail}.log"
    text = read_text(path)
    search(rf"^Net\s+:\s+{rail}\s*$", text, path)
    supply = number(search(r"^Supply voltage\s*:\s*(\S+) V", text, path).group(1), path)
    average = number(search(r"^Average IR drop\s*:\s*(\S+) V", text, path).group(1), path)
    item = signoff.item("ir", f"drop/{rail}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
    if not match:
        raise Missing(f"report.json item ir drop/{rail} can't be parsed: {item['text']}")
    percent, limit, millivolts, node, x, y = match.groups()
    return {
        "rail": rail, "supply": supply, "average_mv": average * 1e3, "percent": float(percent),
        "limit": float(limit), "worst_mv": float(millivolts), "node": node, "x": float(x), "y": float(y),
    }


def port_skew_items(signoff):
    rows = []
    for item in signoff.check("clocks")["items"]:
        match = re.fullmatch(r"port_skew/func/(\w+)/(\w+)", item["name"])
        if not match:
            continue
        text = re.match(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over",
                        item["text"])
        if not text:
            raise Missing(f"report.json item clocks {item['name']} can't be parsed: {item['text']}")
        skew, limit, _, _, mean, over, total = text.groups()
        rows.append({"corner": match.group(1), "clock": match.group(2), "skew": float(skew), "limit": float(limit),
                     "mean": float(mean), "over": int(over), "total": int(total), "status": item["status"]})
    if not rows:
        raise Missing("report.json check clocks has no port_skew/func item")
    return rows


def output_slacks(signoff, corner):
    found = {}
    for kind in ("output_setup", "output_hold"):
        item = signoff.item("slack", f"{kind}/func/{corner}")
        match = re.match(r"(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)", item["text"])
        if not match:
            raise Missing(f"report.json item slack {kind}/func/{corner} can't be parsed: {item['text']}")
        found[kind] = (float(match.group(1)), match.group(3), item["status"])
    return found


# ------------------------------------------------------------------------------
# Own checks' logs
# ------------------------------------------------------------------------------

ENABLE_TITLE = re.compile(r"^Sample-valid enable and coefficient broadcast at the (\w+) corner")
PORT_TITLE = re.compile(r"^Clock arrival at port registers, (\w+) corner")
ENABLE_ROW = re.compile(r"^(valid|sram_enable|broadcast)\s+(\S+)\s+(\d+)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)$")
PORT_ROW = re.compile(r"^(clk_\w+)\s+(flop|macro)\s+(\d+)\s+(-?[\d.]+)\s+(\d+)"
                      r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+|-)\s+(yes|no, shown only)$")
UTILIZATION = re.compile(r"^core utilization ([\d.]+)% \(cells and macros (\d+) um2, core (\d+) um2\)$")


def verdict(lines, start, check):
    for line in lines[start:]:
        match = re.match(rf"^{check}: (PASS|FAIL), (.*)$", line)
        if match:
            return match.group(1), match.group(2)
        if ENABLE_TITLE.match(line) or PORT_TITLE.match(line):
            break
    raise Missing(f"{check} has no PASS or FAIL line after its table")


def table_rows(lines, start, pattern, where):
    rows = []
    index = start
    while index < len(lines) and not lines[index].startswith(("group ", "clock ")):
        index += 1
    index += 1
    while index < len(lines) and lines[index].strip():
        match = pattern.match(lines[index].strip())
        if not match:
            raise Missing(f"{where}: table line '{lines[index].strip()}' can't be parsed")
        rows.append(match.groups())
        index += 1
    if not rows:
        raise Missing(f"{where}: the table has no row")
    return rows, index


def own_checks(paths):
    enable = {}
    ports = {}
    for path in paths:
        lines = [line.rstrip("\n") for line in read_text(path).splitlines()]
        for index, line in enumerate(lines):
            match = ENABLE_TITLE.match(line)
            if match:
                corner = match.group(1)
                where = f"{path.name}, report_enable_broadcast {corner}"
                if corner in enable:
                    raise Missing(f"{where} appears twice")
                database = search(r"^Database\s+\S+ \((.*)\)$", "\n".join(lines[index:index + 3]), where)
                rows, end = table_rows(lines, index, ENABLE_ROW, where)
                status, text = verdict(lines, end, "report_enable_broadcast")
                enable[corner] = {"rows": rows, "status": status, "text": text, "log": path,
                                  "parasitics": database.group(1)}
                continue
            match = PORT_TITLE.match(line)
            if match:
                corner = match.group(1)
                where = f"{path.name}, check_port_registers {corner}"
                if corner in ports:
                    raise Missing(f"{where} appears twice")
                rows, end = table_rows(lines, index, PORT_ROW, where)
                utilization = None
                for following in lines[end:end + 4]:
                    found = UTILIZATION.match(following.strip())
                    if found:
                        utilization = [float(value) for value in found.groups()]
                if utilization is None:
                    raise Missing(f"{where}: no core utilization line")
                status, text = verdict(lines, end, "check_port_registers")
                ports[corner] = {"rows": rows, "status": status, "text": text, "log": path,
                                 "utilization": utilization}
    for corner in ("slow", "fast"):
        if corner not in enable:
            raise Missing(f"no report_enable_broadcast table of the {corner} corner in {', '.join(map(str, paths))}")
        if corner not in ports:
            raise Missing(f"no check_port_registers table of the {corner} corner in {', '.join(map(str, paths))}")
        groups = {row[0] for row in enable[corner]["rows"] if row[1] == "all"}
        if groups != {"valid", "sram_enable", "broadcast"}:
            raise Missing(f"report_enable_broadcast {corner}: 'all' rows for {sorted(groups)} only")
    return enable, ports


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

WIDTH = 76
LAST_COLUMN = 58


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), WIDTH, break_on_hyphens=False)


def literal(lines):
    return "::\n\n" + "\n".join(f"   {line}" for line in lines)


# The last column wraps onto continuation rows, whose first column is blank.
def table(caption, header, rows):
    body = []
    for row in rows:
        row = [str(cell) for cell in row]
        pieces = textwrap.wrap(row[-1], LAST_COLUMN) or [""]
        body.append(row[:-1] + [pieces[0]])
        body.extend([[""] * (len(row) - 1) + [piece] for piece in pieces[1:]])
    cells = [header] + body
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in body] + [rule])


def section(number, title):
    heading = f"{number}. {title}"
    return f"{heading}\n{'=' * len(heading)}"


def ns(value):
    return f"{value:.3f}"


def shown(path, root):
    try:
        return str(path.resolve().relative_to(root))
    except ValueError:
        return str(path)


def log_names(sections):
    return ", ".join(dict.fromkeys(sections[corner]["log"].name for corner in ("slow", "fast")))


def spef_name(parasitics):
    match = re.match(r"SPEF (\S+?),", parasitics)
    return match.group(1) if match else parasitics


UNCHECKED = re.compile(r"\b(not run|not checked|not compared|left out|was not|were not)\b")


def record(arguments, signoff, enable, ports, limits):
    root = pathlib.Path(__file__).resolve().parent.parent
    run = arguments.run
    tag = f"{run} (commit {arguments.commit})"
    folder = shown(signoff.folder, root)
    corners = signoff.corners()
    checks = signoff.report["checks"]
    blocks = []

    title = f"Mission results of {run}"
    blocks.append(f""".. ===========================================================================
.. mission_results.rst
.. Throughput, timing, power and area of one routed run
.. ===========================================================================
.. Generated by scripts/mission_results.py from a sign-off output folder and
.. the own checks' logs. Rerun the script rather than editing this file.

{'=' * len(title)}
{title}
{'=' * len(title)}""")

    # Run
    by_status = {}
    for name, check in checks.items():
        by_status.setdefault(check["status"], []).append(name)
    logs = ", ".join(dict.fromkeys(path.name for path in arguments.checks))
    blocks.append(section(1, "Run"))
    blocks.append(paragraph(f"""The figures below come from the final database of {tag}. They are
        read from the sign-off output in {folder}, whose verdict was {signoff.report['verdict']},
        and from the logs of the own checks ({logs}). The sign-off checks ended as listed below
        (report.json)."""))
    blocks.append(table(f"Sign-off checks of {run}", ["Status", "Checks"],
                        [[status, ", ".join(sorted(names))] for status, names in sorted(by_status.items())]))

    # Throughput and latency
    bench, bench_log = bench_workload(signoff)
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    throughput_goal = goals.get("bench_valid_cycles_per_pixel", {}).get("max")
    latency_goal = goals.get("bench_max_latency_cycles", {}).get("max")
    if throughput_goal is None or latency_goal is None:
        raise Missing("the limits have no goal for bench_valid_cycles_per_pixel or bench_max_latency_cycles")
    traffic_us = (bench["traffic_end_ns"] - bench["traffic_start_ns"]) / 1e3
    blocks.append(section(2, "Throughput and latency"))
    blocks.append(paragraph(f"""The workload run of the bench in {tag} compared
        {bench['pixels']:,} feature pixels with the model over {traffic_us:.3f} us of traffic,
        from {bench['traffic_start_ns'] / 1e3:.3f} us to {bench['traffic_end_ns'] / 1e3:.3f} us. Its
        figures are listed below ({shown(bench_log, root)}, lines FIGURE)."""))
    blocks.append(table(f"Workload figures of {run}", ["Figure", "Limit", "Measured"], [
        ["valid cycles per feature pixel", f"at most {throughput_goal:g}", f"{bench['valid_cycles_per_pixel']:.3f}"],
        ["latency from the last sample to feat_valid", f"at most {latency_goal:g} cycles",
         f"{bench['latency_cycles']:.0f} cycles"],
    ]))

    # Enable and broadcast
    blocks.append(section(3, "Enable and broadcast timing"))
    blocks.append(paragraph(f"""The sample-valid enable and the coefficient broadcast of {tag}
        are timed by report_enable_broadcast.tcl with {spef_name(enable['slow']['parasitics'])} at
        the slow corner and {spef_name(enable['fast']['parasitics'])} at the fast corner
        ({log_names(enable)}). Each row below gives the worst
        slack in ns over its endpoints."""))
    fast_rows = {(row[0], row[1]): row for row in enable["fast"]["rows"]}
    rows = []
    for row in enable["slow"]["rows"]:
        other = fast_rows.get((row[0], row[1]))
        if other is None:
            raise Missing(f"report_enable_broadcast: {row[0]} {row[1]} is in the slow table only")
        rows.append([row[0], row[1], row[2], row[3], row[4], other[3], other[4]])
    if len(rows) != len(fast_rows):
        raise Missing("report_enable_broadcast: the slow and fast tables differ in their rows")
    blocks.append(table(f"Enable and broadcast slack of {run} (ns)",
                        ["Group", "Part", "Endpoints", "Setup slow", "Hold slow", "Setup fast", "Hold fast"], rows))
    blocks.append("The checks ended with these lines" + literal(
        [f"report_enable_broadcast: {enable[corner]['status']}, {enable[corner]['text']}" for corner in ("slow", "fast")]))

    # Port budgets and skew
    blocks.append(section(4, "Port budgets and port-register skew"))
    budget_rows = []
    for port in limits.get("timing", {}).get("port", []):
        inputs = port.get("input_ns")
        outputs = port.get("output_ns")
        budget_rows.append([port["name"], ", ".join(port.get("modes", [])),
                            f"{inputs[1]:g} max, {inputs[0]:g} min" if inputs else "-",
                            f"{outputs[1]:g} max, {outputs[0]:g} min" if outputs else "-"])
    if not budget_rows:
        raise Missing("the limits have no [[timing.port]] budget")
    blocks.append(paragraph(f"""The port budgets below are the delays outside the block, in ns,
        counted from the mean clock arrival at the registers ({arguments.limits.name})."""))
    blocks.append(table("Port budgets (ns)", ["Ports", "Modes", "Input", "Output"], budget_rows))
    rows = []
    for corner in corners:
        slacks = output_slacks(signoff, corner)
        setup, hold = slacks["output_setup"], slacks["output_hold"]
        rows.append([corner, ns(setup[0]), setup[1], ns(hold[0]), hold[1]])
    blocks.append(paragraph(f"""The worst output slack of {tag} against these budgets in the func
        mode is listed below (report.json, check slack)."""))
    blocks.append(table(f"Output slack of {run} (ns)", ["Corner", "Setup", "Port", "Hold", "Port"], rows))
    rows = []
    for corner in ("slow", "fast"):
        for row in ports[corner]["rows"]:
            clock, kind, flops, mean, checked, low, high, offset, limit, judged = row
            rows.append([corner, clock, kind, flops, mean, checked, low, high, offset, limit,
                         "yes" if judged == "yes" else "shown only"])
    blocks.append(paragraph(f"""The clock arrival at the port registers of {tag} is listed below
        in ns, from check_port_registers.tcl ({log_names(ports)}). The mean is taken over every
        flop of the clock, and the offset
        is the largest distance of a checked register from it."""))
    blocks.append(table(f"Port-register arrival of {run}",
                        ["Corner", "Clock", "Kind", "Flops", "Mean", "Checked", "Min", "Max", "Offset", "Limit",
                         "Judged"], rows))
    rows = []
    for row in port_skew_items(signoff):
        rows.append([row["corner"], row["clock"], ns(row["skew"]), ns(row["limit"]), ns(row["mean"]),
                     f"{row['over']} of {row['total']}", row["status"]])
    blocks.append(paragraph(f"""The sign-off measures the port skew of {tag} on its own set of port
        registers, as listed below (report.json, check clocks)."""))
    blocks.append(table(f"Sign-off port skew of {run} (ns)",
                        ["Corner", "Clock", "Skew", "Limit", "Mean", "Over", "Status"], rows))
    blocks.append("The checks ended with these lines" + literal(
        [f"check_port_registers: {ports[corner]['status']}, {ports[corner]['text']}" for corner in ("slow", "fast")]))

    # IR drop
    rails = [ir_rail(signoff, rail) for rail in ("VDD", "VSS")]
    blocks.append(section(5, "Static IR drop"))
    blocks.append(paragraph(f"""The static IR drop of {tag} at a supply of {rails[0]['supply']:.2f} V is
        listed below per rail (report.json, check ir, and the solver's logs ir/VDD.log and
        ir/VSS.log). It rests on the power of the typical corner, so it is an estimate."""))
    blocks.append(table(f"Static IR drop of {run}",
                        ["Rail", "Worst (mV)", "Worst (%)", "Average (mV)", "Limit (%)", "Worst node (um)"], [
        [rail["rail"], f"{rail['worst_mv']:.2f}", f"{rail['percent']:.3f}", f"{rail['average_mv']:.3f}",
         f"{rail['limit']:g}", f"{rail['node']} ({rail['x']:.2f}, {rail['y']:.2f})"] for rail in rails]))
    ir_notes = checks["ir"].get("notes", [])
    if ir_notes:
        blocks.append("The check notes" + literal(ir_notes))

    # Power
    power_text = signoff.item("power", "total")["text"]
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", power_text)
    if not match:
        raise Missing(f"report.json item power total can't be parsed: {power_text}")
    power_run, power_mode, power_corner = match.group(2), match.group(3), match.group(4)
    blocks.append(section(6, "Power"))
    blocks.append(paragraph(f"""The power of {tag} was computed on the bench run {power_run} in the
        {power_mode} mode at the {power_corner} corner, which lasted
        {signoff.figure('workload_ns') / 1e3:.2f} us and took {signoff.figure('workload_energy_nj') / 1e3:.2f} uJ.
        It is a typical-corner estimate and is listed below (report.json, check power)."""))
    blocks.append(table(f"Power of {run}", ["Part", "Power (mW)"], [
        ["total", f"{signoff.figure('power_mw'):.2f}"],
        ["internal", f"{signoff.figure('internal_power_mw'):.2f}"],
        ["switching", f"{signoff.figure('switching_power_mw'):.2f}"],
        ["leakage", f"{signoff.figure('leakage_power_mw'):.3f}"],
        ["clock network", f"{signoff.figure('clock_power_mw'):.2f}"],
        ["registers", f"{signoff.figure('sequential_power_mw'):.2f}"],
        ["logic", f"{signoff.figure('combinational_power_mw'):.2f}"],
        ["SRAM macros", f"{signoff.figure('macro_power_mw'):.2f}"],
    ]))
    power_notes = checks["power"].get("notes", [])
    if power_notes:
        blocks.append("The check notes" + literal(power_notes))

    # Area
    utilization = ports["slow"]["utilization"]
    blocks.append(section(7, "Utilization and die area"))
    blocks.append(paragraph(f"""The outline and the placed area of {tag} are listed below
        (report.json, check placement, and check_port_registers.tcl for the utilization without
        fill and decap cells)."""))
    blocks.append(table(f"Area of {run}", ["Figure", "Value", "Source"], [
        ["die", f"{signoff.figure('die_width_um'):.2f} x {signoff.figure('die_height_um'):.2f} um, "
                f"{signoff.figure('die_area_um2'):,.0f} um2", "die_area_um2"],
        ["core", f"{signoff.figure('core_width_um'):.2f} x {signoff.figure('core_height_um'):.2f} um, "
                 f"{signoff.figure('core_area_um2'):,.0f} um2", "core_area_um2"],
        ["standard-cell area", f"{signoff.figure('cell_area_um2'):,.0f} um2", "cell_area_um2"],
        ["macro area", f"{signoff.figure('macro_area_um2'):,.0f} um2", "macro_area_um2"],
        ["placed cells", f"{signoff.figure('placed_cells'):,.0f}", "placed_cells"],
        ["utilization", f"{signoff.figure('utilisation_pct'):.1f}%", "utilisation_pct"],
        ["utilization, own check", f"{utilization[0]:.1f}% ({utilization[1]:,.0f} of {utilization[2]:,.0f} um2)",
         "check_port_registers"],
    ]))

    # Open items
    lines = []
    for status in ("fail", "error", "open"):
        for name in sorted(by_status.get(status, [])):
            bad = [item for item in checks[name]["items"] if item["status"] != "pass"]
            first = bad[0]["text"] if bad else "no item given"
            lines.append(f"- Sign-off check {name} ({status}): {first}")
    for name in signoff.report.get("not_run", []):
        lines.append(f"- Sign-off check {name} was not run.")
    for name, check in sorted(checks.items()):
        for note in check.get("notes", []):
            if UNCHECKED.search(note):
                lines.append(f"- Sign-off check {name}: {note}")
    for corner in ("slow", "fast"):
        if enable[corner]["status"] != "PASS":
            lines.append(f"- report_enable_broadcast failed at the {corner} corner.")
        if ports[corner]["status"] != "PASS":
            lines.append(f"- check_port_registers failed at the {corner} corner.")
    blocks.append(section(8, "Failed or not checked"))
    blocks.append(paragraph(f"The items below failed, stayed open or were left out in {tag}."))
    blocks.append("\n".join(textwrap.fill(line, WIDTH, subsequent_indent="  ", break_on_hyphens=False)
                             for line in lines))
    return "\n\n".join(blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the mission results record of one sign-off run.")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder holding report.json")
    parser.add_argument("--checks", type=pathlib.Path, nargs="+", required=True,
                        help="logs of report_enable_broadcast.tcl and check_port_registers.tcl, both corners")
    parser.add_argument("--run", required=True, help="run name, for example route-5")
    parser.add_argument("--commit", required=True, help="commit that built the database")
    parser.add_argument("--limits", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "signoff/scanrx.limits.toml")
    parser.add_argument("--output", type=pathlib.Path, help="record to write; stdout if not given")
    arguments = parser.parse_args()

    try:
        try:
            limits = tomllib.loads(read_text(arguments.limits))
        except tomllib.TOMLDecodeError as error:
            raise Missing(f"{arguments.limits} can't be read: {error}")
        signoff = Signoff(arguments.signoff)
        enable, ports = own_checks(arguments.checks)
        text = record(arguments, signoff, enable, ports, limits)
    except Missing as error:
        fail(str(error))

    if arguments.output:
        arguments.output.write_text(text)
        print(f"{NAME}: wrote {arguments.output} for {arguments.run}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
