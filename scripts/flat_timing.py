"""Usage: flat_timing.py --port OUT --top OUT --reports DIR [--unannotated-max N] [--timeout S] [--sdc SDC]
                      [--extra-sdc FILE]
       flat_timing.py --from-logs DIR --reports DIR

Flat timing of pfu_top with its four partitions, one OpenSTA session a corner, from the final netlists
and extracted parasitics that signoff leaves in OUT/layout/final.v and OUT/parasitics/CORNER.spef.
"""

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCES = ["u_port0", "u_port1", "u_port2", "u_port3"]
# signoff's corner names for ASAP7, and the platform's Liberty list for each
CORNERS = {"slow": ("SS", "WC_NLDM_LIB_FILES_T"), "fast": ("FF", "BC_NLDM_LIB_FILES_T")}
PS = 1e12
FF = 1e15
VALUE = r"(none|[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"

LINE_FORMS = {
    "linked": r"flat linked (\d+) (\d+)",
    "unlinked": r"flat unlinked (\S+)",
    "missing": r"flat missing_instance (\S+)",
    "annotation": r"flat annotation (\d+) (\d+)",
    "unannotated": r"flat unannotated (\S+)",
    "design": r"flat design (setup|hold) (\S+) (\S+)",
    "reference": r"flat reference (\S+) (\S+) (\d+)",
    "port": r"flat port (\S+) (\S+) (input|output) (\d+) (setup|hold) (?:none|(\S+) (\S+) (\S+))",
    "boundaries": r"flat boundaries (\S+) (\d+)",
    "boundary": r"flat boundary (\S+) (\S+) (input|output) (\d+) (\d+)",
    "leaf": rf"flat leaf (\S+) (\S+) (inside|outside) (driver|load) {VALUE} {VALUE} (sta|default|none)",
    "drive": rf"flat drive (\S+) (\S+) (inside|outside) {VALUE} {VALUE}",
    "done": r"flat done",
}


class CannotRun(Exception):
    pass


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no {what} at {path}")
    return path


def platform_libraries(flow_home, variable, flavours):
    """The platform's NLDM list for a corner, as config.mk spells it, for each threshold flavour in use (L, R, SL)."""
    config = (flow_home / "platforms/asap7/config.mk").read_text()
    found = re.search(rf"^export {variable}\s*=\s*((?:.*\\\n)*.*)$", config, re.M)
    if not found:
        raise CannotRun(f"platforms/asap7/config.mk sets no {variable}")
    templates = found.group(1).replace("\\\n", " ").split()
    libraries = []
    for flavour in flavours:
        for template in templates:
            path = Path(template.replace("$(LIB_DIR)", str(flow_home / "platforms/asap7/lib/NLDM"))
                        .replace("PLACEHOLDER", flavour))
            libraries.append(need(path, "Liberty file"))
    return libraries


def netlist_cells(path):
    """Masters instantiated in a netlist."""
    cells = set()
    for line in path.read_text().splitlines():
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.add(found.group(1))
    return cells


def port_budgets():
    """The partition's port groups in functional mode with their budgets, as signoff/pfu_port.toml gives them."""
    config = tomllib.loads((ROOT / "signoff/pfu_port.toml").read_text())
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        groups.append({"label": "/".join(names), "patterns": names,
                       "input": entry.get("input_ns"), "output": entry.get("output_ns")})
    if not groups:
        raise CannotRun("signoff/pfu_port.toml has no functional port budgets")
    return groups


def port_groups():
    """Every functional port group of signoff/pfu_port.toml, with a budget or without (the clock)."""
    config = tomllib.loads((ROOT / "signoff/pfu_port.toml").read_text())
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        groups.append({"label": "/".join(names), "patterns": names})
    return groups


def default_transitions(libraries, cells):
    """Each cell's library default_max_transition in seconds, as its Liberty file gives it."""
    scales = {"ps": 1e-12, "ns": 1e-9}
    defaults = {}
    for path in libraries:
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        unit = re.search(r'time_unit\s*:\s*"?(\d*\.?\d*)\s*(ps|ns)"?', text)
        default = re.search(r"default_max_transition\s*:\s*([\d.eE+-]+)", text)
        if not default:
            continue
        if not unit:
            raise CannotRun(f"{path} sets default_max_transition without a time_unit")
        seconds = float(default.group(1)) * float(unit.group(1) or 1) * scales[unit.group(2)]
        for cell in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
            if cell in cells:
                defaults.setdefault(cell, seconds)
    return defaults


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def prepare(corner, args, groups, slew_groups, flow_home):
    process, variable = CORNERS[corner]
    port_netlist = need(args.port / "layout/final.v", "partition netlist")
    top_netlist = need(args.top / "layout/final.v", "top netlist")
    port_spef = need(args.port / f"parasitics/{process}.spef", f"partition {corner} SPEF")
    top_spef = need(args.top / f"parasitics/{process}.spef", f"top {corner} SPEF")

    port_cells = netlist_cells(port_netlist)
    top_cells = netlist_cells(top_netlist)
    if "pfu_port" not in top_cells:
        raise CannotRun(f"{top_netlist} instantiates no pfu_port")
    used = {match for cell in port_cells | top_cells for match in re.findall(r"_ASAP7_75t_(SL|L|R)$", cell)}
    unknown = sorted(cell for cell in port_cells | top_cells
                     if "_ASAP7_75t_" in cell and not re.search(r"_ASAP7_75t_(SL|L|R)$", cell))
    if unknown:
        raise CannotRun(f"cells of no known threshold flavour: {', '.join(unknown[:5])}")
    libraries = platform_libraries(flow_home, variable, sorted(used))
    port_macros = sorted(cell for cell in port_cells if "_ASAP7_75t_" not in cell)
    top_macros = sorted(cell for cell in top_cells if "_ASAP7_75t_" not in cell and cell != "pfu_port")
    for macro in port_macros + top_macros:
        libraries.append(need(flow_home / f"platforms/asap7/lib/NLDM/{macro}.lib", f"Liberty of {macro}"))

    defaults = default_transitions(libraries, port_cells | top_cells)
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": tcl_list(str(path) for path in libraries),
        "FLAT_PORT_NETLIST": str(port_netlist),
        "FLAT_TOP_NETLIST": str(top_netlist),
        "FLAT_PORT_SPEF": str(port_spef),
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_SDC": str(need(args.sdc, "top SDC")),
        "FLAT_INSTANCES": " ".join(INSTANCES),
        "FLAT_GROUPS": " ".join(f"{{{group['label']}}} {{{' '.join(group['patterns'])}}}" for group in groups),
        "FLAT_SLEW_GROUPS": " ".join(f"{{{group['label']}}} {{{' '.join(group['patterns'])}}}" for group in slew_groups),
        "FLAT_DEFAULT_TRANSITION": " ".join(f"{cell} {seconds:.4e}" for cell, seconds in sorted(defaults.items())),
        "FLAT_EXTRA_SDC": str(need(args.extra_sdc, "extra SDC")) if args.extra_sdc else "",
        "FLAT_PARTITION_MACROS": " ".join(port_macros),
        "FLAT_TOP_MACROS": " ".join(top_macros),
        "FLAT_PATHS": str(args.reports / f"flat_paths_{corner}.txt"),
    })
    return environment


def launch(corner, environment, reports):
    log = reports / f"flat_timing_{corner}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    stream = open(log, "w")
    return subprocess.Popen(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT), log, stream


def quantity(text, scale):
    return None if text == "none" else float(text) * scale


def parse(log):
    """Every line of the session in one of the forms that the Tcl script prints, or the run fails."""
    result = {"linked": None, "unlinked": [], "missing": [], "annotation": None, "unannotated": [],
              "design": {}, "ports": {}, "references": {}, "boundaries": {}, "pins": {}, "done": False}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.strip():
            continue
        kind, found = next(((kind, re.fullmatch(form, line)) for kind, form in LINE_FORMS.items()
                            if re.fullmatch(form, line)), (None, None))
        if kind is None:
            raise CannotRun(f"{log.name}:{number}: unparsed line: {line[:160]}")
        if kind == "linked":
            result["linked"] = (int(found.group(1)), int(found.group(2)))
        elif kind in ("unlinked", "missing", "unannotated"):
            result[kind].append(found.group(1))
        elif kind == "annotation":
            result["annotation"] = (int(found.group(1)), int(found.group(2)))
        elif kind == "design":
            result["design"][found.group(1)] = (float(found.group(2)) * PS, float(found.group(3)) * PS)
        elif kind == "reference":
            result["references"][found.group(1)] = (found.group(2), int(found.group(3)))
        elif kind == "port":
            instance, label, direction, count, check, slack, begin, end = found.groups()
            entry = result["ports"].setdefault((instance, label, direction), {"ports": int(count)})
            entry[check] = None if slack is None else (float(slack) * PS, begin, end)
        elif kind == "boundaries":
            result["boundaries"][found.group(1)] = int(found.group(2))
        elif kind == "boundary":
            pin, label, direction, leaves, drivers = found.groups()
            result["pins"][pin] = {"instance": pin.split("/")[0], "group": label, "direction": direction,
                                   "leaf_count": int(leaves), "driver_count": int(drivers), "leaves": [], "drivers": []}
        elif kind in ("leaf", "drive"):
            if found.group(1) not in result["pins"]:
                raise CannotRun(f"{log.name}:{number}: {kind} of a pin with no boundary line: {line[:160]}")
            entry = result["pins"][found.group(1)]
            if kind == "leaf":
                name, side, role, slew, limit, source = found.groups()[1:]
                entry["leaves"].append({"pin": name, "side": side, "role": role, "slew": quantity(slew, PS),
                                        "limit": quantity(limit, PS), "source": source})
            else:
                name, side, load, limit = found.groups()[1:]
                entry["drivers"].append({"pin": name, "side": side, "load": quantity(load, FF), "limit": quantity(limit, FF)})
        else:
            result["done"] = True
    return result


def judge(corner, result, groups, limit, slew_groups):
    problems = []
    if not result["done"]:
        problems.append("the session stopped before its end")
    if result["linked"] is None or result["linked"][0] == 0:
        problems.append("no linked design")
    elif result["linked"][1]:
        problems.append(f"{result['linked'][1]} instances without Liberty, first {result['unlinked'][:1]}")
    if result["missing"]:
        problems.append(f"partition instances missing: {', '.join(result['missing'])}")
    if result["annotation"] is None:
        problems.append("no parasitic annotation report")
    elif sum(result["annotation"]) > limit:
        unannotated, partial = result["annotation"]
        problems.append(f"{unannotated} unannotated and {partial} partially annotated drivers (at most {limit}), "
                        f"first {', '.join(result['unannotated'][:3])}")
    for clock in ("core_clk", "mgmt_clk"):
        if clock not in result["references"]:
            problems.append(f"no reference register of the top for {clock}")
    for check in ("setup", "hold"):
        if check not in result["design"]:
            problems.append(f"no design {check} slack")
    for instance in INSTANCES:
        for group in groups:
            for direction in ("input", "output"):
                if group[direction] is None:
                    continue
                entry = result["ports"].get((instance, group["label"], direction))
                if entry is None or "setup" not in entry or "hold" not in entry:
                    problems.append(f"no slack for {instance} {group['label']} {direction}")
    for instance in INSTANCES:
        pins = [entry for entry in result["pins"].values() if entry["instance"] == instance]
        if instance not in result["boundaries"]:
            problems.append(f"no slew report for {instance}")
        elif len(pins) != result["boundaries"][instance]:
            problems.append(f"slew reports for {len(pins)} of the {result['boundaries'][instance]} pins of {instance}")
        for group in slew_groups:
            if not any(entry["group"] == group["label"] for entry in pins):
                problems.append(f"no slew report for {instance} {group['label']}")
    for pin, entry in result["pins"].items():
        if len(entry["leaves"]) != entry["leaf_count"] or len(entry["drivers"]) != entry["driver_count"]:
            problems.append(f"slew report of {pin} incomplete")
    return [f"{corner}: {problem}" for problem in problems]


def over_limits(results):
    """Every leaf pin on a partition pin's net over its max_transition, and every driver over its max_capacitance,
    once each, named with the partition pin on whose side it stands when a net reaches several partitions."""
    found = []
    for corner, result in results.items():
        for pin, entry in result["pins"].items():
            for leaf in entry["leaves"]:
                if leaf["slew"] is not None and leaf["limit"] is not None and leaf["slew"] > leaf["limit"]:
                    origin = " (its library's default)" if leaf["source"] == "default" else ""
                    found.append((leaf["side"] != "inside", (corner, leaf["pin"], "slew"),
                                  f"{corner}: {pin}: {leaf['pin']} slew {leaf['slew']:.1f} ps "
                                  f"over its max_transition {leaf['limit']:.1f} ps{origin}"))
            for driver in entry["drivers"]:
                if driver["load"] is not None and driver["limit"] is not None and driver["load"] > driver["limit"]:
                    found.append((driver["side"] != "inside", (corner, driver["pin"], "load"),
                                  f"{corner}: {pin}: {driver['pin']} drives {driver['load']:.2f} fF "
                                  f"over its max_capacitance {driver['limit']:.2f} fF"))
    once = {}
    for outside, key, text in found:
        if key not in once or outside < once[key][0]:
            once[key] = (outside, text)
    return [text for _, text in once.values()]


def ratio(value, limit):
    return None if value is None or not limit else value / limit


def nearness(leaf):
    """Leaves ranked by slew over limit, those without a limit last."""
    share = ratio(leaf["slew"], leaf["limit"])
    return (-1 if share is None else share, -1 if leaf["slew"] is None else leaf["slew"])


def pin_figures(entry):
    """The driver's slew, the leaf behind the pin nearest its limit, and the highest load over max_capacitance.
    Behind an input are the partition's loads; behind an output the partition's driver and every load."""
    drivers = [leaf["slew"] for leaf in entry["leaves"] if leaf["role"] == "driver" and leaf["slew"] is not None]
    behind = [leaf for leaf in entry["leaves"] if entry["direction"] == "output" or leaf["side"] == "inside"]
    worst = max(behind, key=nearness, default=None)
    loads = [driver for driver in entry["drivers"] if ratio(driver["load"], driver["limit"]) is not None]
    heaviest = max(loads, key=lambda driver: ratio(driver["load"], driver["limit"]), default=None)
    return {"driver_slew": max(drivers, default=None), "behind": worst, "load": heaviest,
            "slew_ratio": None if worst is None else ratio(worst["slew"], worst["limit"]),
            "load_ratio": None if heaviest is None else ratio(heaviest["load"], heaviest["limit"])}


def figure(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def write_limit_tables(reports, results, slew_groups):
    rows = []
    for corner, result in results.items():
        for pin, entry in result["pins"].items():
            figures = pin_figures(entry)
            behind, load = figures["behind"], figures["load"]
            rows.append({
                "corner": corner, "instance": entry["instance"], "group": entry["group"], "direction": entry["direction"],
                "pin": pin, "driver_slew_ps": figure(figures["driver_slew"]),
                "behind_pin": "" if behind is None else behind["pin"],
                "behind_slew_ps": "" if behind is None else figure(behind["slew"]),
                "behind_limit_ps": "" if behind is None else figure(behind["limit"]),
                "driver": "" if load is None else load["pin"],
                "load_ff": "" if load is None else figure(load["load"], 2),
                "load_limit_ff": "" if load is None else figure(load["limit"], 2),
                "load_ratio": figure(figures["load_ratio"], 3),
                "_figures": figures,
            })
    with open(reports / "flat_slew.csv", "w", newline="") as stream:
        names = [name for name in (rows[0] if rows else {"corner": ""}) if not name.startswith("_")]
        writer = csv.DictWriter(stream, fieldnames=names, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    labels = [group["label"] for group in slew_groups] + ["other"]
    lines = []
    for corner in results:
        lines.append(f"{corner}: slew and load at the partition pins, each cell the net driver's slew / the slew behind "
                     f"the pin nearest its limit / that limit (ps), and the highest load over max_capacitance")
        lines.append(f"  {'group':<28} {'dir':<6}  " + "  ".join(f"{name:>22}" for name in INSTANCES))
        for label in labels:
            for direction in ("input", "output"):
                cells = []
                for instance in INSTANCES:
                    chosen = [row["_figures"] for row in rows if row["corner"] == corner and row["instance"] == instance
                              and row["group"] == label and row["direction"] == direction]
                    cells.append(f"{limit_cell(chosen):>22}")
                if any(cell.strip() != "-" for cell in cells):
                    lines.append(f"  {label:<28} {direction[:3]:<6}  " + "  ".join(cells))
        for instance in INSTANCES:
            for direction in ("input", "output"):
                chosen = [row for row in rows if row["corner"] == corner and row["instance"] == instance
                          and row["direction"] == direction]
                if not chosen:
                    continue
                worst = max(chosen, key=lambda row: max(row["_figures"]["slew_ratio"] or 0, row["_figures"]["load_ratio"] or 0))
                lines.append(f"  worst {instance} {direction:<6} {worst['pin']}: driver {worst['driver_slew_ps'] or 'none'} ps, "
                             f"{worst['behind_pin'] or 'no leaf'} {worst['behind_slew_ps'] or 'none'} of "
                             f"{worst['behind_limit_ps'] or 'no limit'} ps, load {worst['load_ratio'] or 'none'} "
                             f"of max_capacitance at {worst['driver'] or 'no driver'}")
    with open(reports / "flat_timing.txt", "a") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return rows


def limit_cell(figures):
    """Group figures: the highest driver slew, the leaf nearest its limit, the highest load ratio."""
    if not figures:
        return "-"
    drivers = [entry["driver_slew"] for entry in figures if entry["driver_slew"] is not None]
    behind = [entry["behind"] for entry in figures if entry["behind"] is not None]
    worst = max(behind, key=nearness, default=None)
    loads = [entry["load_ratio"] for entry in figures if entry["load_ratio"] is not None]
    driver = f"{max(drivers):.0f}" if drivers else "none"
    slew = "none" if worst is None or worst["slew"] is None else f"{worst['slew']:.0f}"
    limit = "none" if worst is None or worst["limit"] is None else f"{worst['limit']:.0f}"
    load = f"{max(loads):.2f}" if loads else "none"
    return f"{driver}/{slew}/{limit} {load}"


def write_tables(reports, results, groups):
    rows = []
    for corner, result in results.items():
        for instance in INSTANCES:
            for group in groups:
                for direction in ("input", "output"):
                    budget = group[direction]
                    entry = result["ports"].get((instance, group["label"], direction))
                    if budget is None or entry is None:
                        continue
                    setup, hold = entry.get("setup"), entry.get("hold")
                    rows.append({
                        "corner": corner, "instance": instance, "group": group["label"], "direction": direction,
                        "ports": entry["ports"], "budget_min_ps": round(budget[0] * 1000), "budget_max_ps": round(budget[1] * 1000),
                        "setup_slack_ps": "" if setup is None else f"{setup[0]:.1f}",
                        "setup_from": "" if setup is None else setup[1], "setup_to": "" if setup is None else setup[2],
                        "hold_slack_ps": "" if hold is None else f"{hold[0]:.1f}",
                        "hold_from": "" if hold is None else hold[1], "hold_to": "" if hold is None else hold[2],
                    })
    with open(reports / "flat_timing.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()) if rows else ["corner"])
        writer.writeheader()
        writer.writerows(rows)

    lines = []
    for corner, result in results.items():
        setup, hold = result["design"].get("setup"), result["design"].get("hold")
        lines.append(f"{corner}: setup WNS {setup[0]:.1f} ps TNS {setup[1]:.1f} ps, hold WNS {hold[0]:.1f} ps TNS {hold[1]:.1f} ps"
                     if setup and hold else f"{corner}: no design slack")
        for clock, (pin, count) in sorted(result["references"].items()):
            lines.append(f"  top port budgets of {clock} count from {pin} (nearest the mean of the top's {count} registers)")
        lines.append(f"  {'group':<28} {'dir':<6} {'budget ps':>9}  " + "  ".join(f"{name + ' setup/hold ps':>24}" for name in INSTANCES))
        for group in groups:
            for direction in ("input", "output"):
                if group[direction] is None:
                    continue
                cells = []
                for instance in INSTANCES:
                    row = next((row for row in rows if row["corner"] == corner and row["instance"] == instance
                                and row["group"] == group["label"] and row["direction"] == direction), None)
                    text = "-" if row is None else f"{row['setup_slack_ps'] or 'none'}/{row['hold_slack_ps'] or 'none'}"
                    cells.append(f"{text:>24}")
                budget = round(group[direction][1] * 1000)
                lines.append(f"  {group['label']:<28} {direction[:3]:<6} {budget:>9}  " + "  ".join(cells))
    (reports / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return rows


def run_sessions(args, groups, slew_groups, flow_home):
    """One session a corner, side by side, and the log of each."""
    environments = {corner: prepare(corner, args, groups, slew_groups, flow_home) for corner in CORNERS}
    sessions = {corner: launch(corner, environment, args.reports) for corner, environment in environments.items()}
    logs = {}
    for corner, (process, log, stream) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun(f"{corner}: no result within {args.timeout:.0f} s")
        finally:
            stream.close()
        if code != 0:
            tail = log.read_text().strip().splitlines()[-1:] or ["(empty log)"]
            raise CannotRun(f"{corner}: sta stopped with {code}: {tail[0][:200]}")
        logs[corner] = log
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", type=Path, help="signoff's output folder of pfu_port")
    parser.add_argument("--top", type=Path, help="signoff's output folder of pfu_top")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--unannotated-max", type=int, default=5)
    parser.add_argument("--timeout", type=float, default=3 * 3600)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/pfu_top/func.sdc",
                        help="the top's functional SDC (a bad case in tests/cases shows the run failing)")
    parser.add_argument("--extra-sdc", type=Path,
                        help="constraints read after the SDC (a bad case in tests/cases pushes a pin over its slew limit)")
    parser.add_argument("--from-logs", type=Path,
                        help="judge the two sessions' logs in this folder (flat_timing_CORNER.log) without running sta")
    args = parser.parse_args()
    if args.from_logs is None and (args.port is None or args.top is None):
        parser.error("--port and --top are required unless --from-logs is given")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args.reports.mkdir(parents=True, exist_ok=True)
    for stale in ("flat_timing.csv", "flat_timing.txt", "flat_slew.csv"):
        (args.reports / stale).unlink(missing_ok=True)

    groups = port_budgets()
    slew_groups = port_groups()
    if args.from_logs:
        logs = {corner: need(args.from_logs / f"flat_timing_{corner}.log", f"{corner} log") for corner in CORNERS}
    else:
        logs = run_sessions(args, groups, slew_groups, flow_home)
    results, problems = {}, []
    for corner, log in logs.items():
        results[corner] = parse(log)
        problems += judge(corner, results[corner], groups, args.unannotated_max, slew_groups)
    if problems:
        raise CannotRun("; ".join(problems))

    rows = write_tables(args.reports, results, groups)
    pin_rows = write_limit_tables(args.reports, results, slew_groups)
    violations = [f"{corner} {check} {result['design'][check][0]:.1f} ps" for corner, result in results.items()
                  for check in ("setup", "hold") if result["design"][check][0] < 0]
    ports = [row for row in rows if (row["setup_slack_ps"] and float(row["setup_slack_ps"]) < 0)
             or (row["hold_slack_ps"] and float(row["hold_slack_ps"]) < 0)]
    over = over_limits(results)
    for line in over:
        print(f"OVER LIMIT {line}")
    failures = []
    if violations or ports:
        failures.append(f"{', '.join(violations)}; {len(ports)} of {len(rows)} port groups with negative slack")
    if over:
        failures.append(f"{len(over)} slew or load limits missed on the partition pins' nets, first {over[0]}")
    if failures:
        print(f"FLAT TIMING FAILED: {'; '.join(failures)}")
        return 1
    print(f"FLAT TIMING PASSED: {len(rows)} port groups")
    print(f"FLAT SLEW PASSED: {len({row['pin'] for row in pin_rows})} partition pins within max_transition and "
          f"max_capacitance at {len(results)} corners")
    return 0


try:
    sys.exit(main())
except CannotRun as error:
    print(f"FLAT TIMING FAILED: cannot check: {error}")
    sys.exit(2)
