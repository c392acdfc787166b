import argparse
import csv
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typical", "fast"]
PS = 1e12
FF = 1e15


class CannotRun(Exception):
    pass


def tenth(value):
    return f"{round(value, 1) + 0.0:.1f}"


def tag(name):
    return name.replace("[", "_").replace("]", "_")


def run_session(corner, args):
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "LIBERTY_CHECK_ODB": str(args.port_dir / "final.odb"),
        "LIBERTY_CHECK_CORNER": corner,
        "LIBERTY_CHECK_WORK": str(work),
        "LIBERTY_CHECK_OUTPUTS": " ".join(args.outputs),
        "LIBERTY_CHECK_INPUTS": " ".join(args.inputs),
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               str(ROOT / "scripts/liberty_check.tcl")]
    log = args.work / f"{corner}.log"
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CannotRun("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{corner}: no result within {args.timeout:.0f} s")
    text = log.read_text()
    if code != 0 or "liberty check: session done" not in text:
        tail = text.strip().splitlines()[-1:] or ["(empty log)"]
        raise CannotRun(f"{corner}: openroad stopped with {code}: {tail[0][:200]}")
    return work, text


def unannotated_drivers(text):
    found = re.search(r"Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)", text)
    if not found:
        raise CannotRun("no parasitic annotation report in the session's log")
    return {line.strip() for line in found.group(2).splitlines() if line.strip()}


def worst_path(path, wanted):
    if not path.is_file():
        raise CannotRun(f"no report at {path}")
    text = path.read_text().strip()
    checks = json.loads(text).get("checks", []) if text else []
    for check in checks:
        if check and wanted(check):
            return check
    raise CannotRun(f"no path of the arc in {path.name}")


def path_pins(check):
    return [point["pin"] for key in ("source_clock_path", "source_path", "target_clock_path")
            for point in check.get(key, [])]


def clock_to_output(check):
    """Arrival at the port after the launching edge, and the load on the port's driver."""
    launch = check["source_clock_path"][0]["arrival"]
    drivers = [point for point in check["source_path"] if "capacitance" in point and point["pin"] != check["endpoint"]]
    if not drivers:
        raise CannotRun(f"no driver load on the path to {check['endpoint']}")
    return (check["data_arrival_time"] - launch) * PS, drivers[-1]["capacitance"] * FF


def constraint(check, kind):
    """Setup or hold at the port as a timing model gives it: the data delay from the port against the
    capture clock's latency, with the register's own check; no uncertainty."""
    source, target = check["source_path"], check["target_clock_path"]
    data = check["data_arrival_time"] - source[0]["arrival"]
    latency = target[-1]["arrival"] - target[0]["arrival"]
    margin = check["margin"]
    value = data - latency + margin if kind == "setup" else latency - data + margin
    return value * PS


def own_values(work, text, args):
    unannotated = unannotated_drivers(text)
    values = {}
    for derates in ("derated", "underated"):
        for output in args.outputs:
            for edge in ("rise", "fall"):
                check = worst_path(work / f"{derates}_output_{tag(output)}_{edge}.json",
                                   lambda check: "/" in check["startpoint"] and check.get("source_clock_path"))
                if check["endpoint"] != output:
                    raise CannotRun(f"path to {check['endpoint']} where {output} was asked for")
                bare = set(path_pins(check)) & unannotated
                if bare:
                    raise CannotRun(f"unannotated drivers on the path to {output}: {', '.join(sorted(bare)[:3])}")
                values[(f"core_clk to {output}", edge, derates)] = clock_to_output(check)
        for port in args.inputs:
            for edge in ("rise", "fall"):
                for kind in ("setup", "hold"):
                    check = worst_path(work / f"{derates}_{kind}_{tag(port)}_{edge}.json",
                                       lambda check: check.get("type") == "check")
                    if check["source_path"][0]["pin"] != port:
                        raise CannotRun(f"path from {check['source_path'][0]['pin']} where {port} was asked for")
                    bare = set(path_pins(check)) & unannotated
                    if bare:
                        raise CannotRun(f"unannotated drivers on the path from {port}: {', '.join(sorted(bare)[:3])}")
                    values[(f"{kind} at {port}", edge, derates)] = (constraint(check, kind), None)
    return values


def liberty_groups(text, head):
    """Bodies of every group that opens with head, braces matched."""
    bodies = []
    for found in re.finditer(head, text):
        depth, start = 0, text.index("{", found.start())
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    bodies.append(text[start + 1:index])
                    break
    return bodies


def numbers(body, name):
    found = re.search(rf'{name}\s*\(\s*"([^"]*)"', body)
    if not found:
        raise CannotRun(f"no {name} in a timing group")
    return [float(value) for value in found.group(1).split(",")]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1, y0, y1 = axis[index], axis[index + 1], values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def view_arc(library, pin, timing_type, table):
    pins = liberty_groups(library, re.escape(f'pin("{pin}")') + r"\s*\{")
    if len(pins) != 1:
        raise CannotRun(f"pin {pin} found {len(pins)} times in the view")
    for timing in liberty_groups(pins[0], r"timing\s*\(\s*\)\s*\{"):
        if re.search(r'related_pin\s*:\s*"core_clk"', timing) and re.search(rf"timing_type\s*:\s*{timing_type}\s*;", timing):
            groups = liberty_groups(timing, rf"\b{table}\s*\([^)]*\)\s*\{{")
            if len(groups) != 1:
                raise CannotRun(f"no {table} in the {timing_type} arc of {pin}")
            values = numbers(groups[0], "values")
            axis = numbers(groups[0], "index_1") if "index_1" in groups[0] else [0.0]
            return axis, values
    raise CannotRun(f"no {timing_type} arc from core_clk at {pin} in the view")


def view_values(path, corner, args, loads):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no view at {path}")
    library = path.read_text()
    if not re.search(rf"library\s*\(\s*\"?pfu_port_{corner}\"?\s*\)", library):
        raise CannotRun(f"{path} is not the {corner} view of pfu_port")
    values = {}
    for output in args.outputs:
        for edge in ("rise", "fall"):
            axis, table = view_arc(library, output, "rising_edge", f"cell_{edge}")
            values[(f"core_clk to {output}", edge)] = interpolate(axis, table, loads[(output, edge)])
    for port in args.inputs:
        for edge in ("rise", "fall"):
            for kind in ("setup", "hold"):
                axis, table = view_arc(library, port, f"{kind}_rising", f"{edge}_constraint")
                values[(f"{kind} at {port}", edge)] = table[0]
    return values


def main():
    parser = argparse.ArgumentParser(description="the partition's Liberty views against its own timing on its database")
    parser.add_argument("--port-dir", type=Path, required=True, help="folder with the partition's final.odb")
    parser.add_argument("--views", type=Path, required=True, help="folder with pfu_port_CORNER.lib")
    parser.add_argument("--out", type=Path, required=True, help="folder for liberty_check.csv and .rst")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--outputs", nargs="+", default=["fill_ready", "out_valid"])
    parser.add_argument("--inputs", nargs="+", default=["in_hdr[0]", "out_ready", "fill_valid"])
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    args.port_dir, args.views, args.out, args.work = (path.resolve() for path in (args.port_dir, args.views, args.out, args.work))
    if not (args.port_dir / "final.odb").is_file():
        raise CannotRun(f"no database at {args.port_dir / 'final.odb'}")
    for corner in args.corners:
        if not (args.views / f"pfu_port_{corner}.lib").is_file():
            raise CannotRun(f"no view at {args.views / f'pfu_port_{corner}.lib'}")
    args.work.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = dict(zip(args.corners, pool.map(lambda corner: run_session(corner, args), args.corners)))

    rows = []
    for corner in args.corners:
        own = own_values(*sessions[corner], args)
        loads = {(key[0].split(" to ")[1], key[1]): load for key, (_, load) in own.items()
                 if key[0].startswith("core_clk to ") and key[2] == "underated"}
        view = view_values(args.views / f"pfu_port_{corner}.lib", corner, args, loads)
        for (arc, edge), value in view.items():
            underated = own[(arc, edge, "underated")][0]
            derated = own[(arc, edge, "derated")][0]
            load = own[(arc, edge, "underated")][1]
            rows.append({
                "arc": arc, "edge": edge, "corner": corner,
                "view_ps": tenth(value), "own_ps": tenth(underated), "difference_ps": tenth(value - underated),
                "own_derated_ps": tenth(derated), "load_ff": "" if load is None else f"{load:.2f}",
                "result": "ok" if abs(value - underated) <= args.tolerance_ps else "miss",
            })

    with open(args.out / "liberty_check.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # one line an arc and corner, rise before fall
    lines = []
    for corner in args.corners:
        for arc in dict.fromkeys(row["arc"] for row in rows):
            pair = [row for row in rows if row["arc"] == arc and row["corner"] == corner]
            lines.append([arc, corner] + [" / ".join(row[key] for row in pair)
                                          for key in ("view_ps", "own_ps", "difference_ps", "own_derated_ps")]
                         + ["miss" if any(row["result"] == "miss" for row in pair) else "ok"])
    titles = ["arc", "corner", "view ps", "own ps", "difference ps", "own, derated ps", "result"]
    widths = [max(len(title), *(len(line[index]) for line in lines)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    text = [
        "Liberty views against the partition's own timing",
        "=================================================",
        "",
        "Each arc of a view is set beside the same path timed on the partition's final database at that",
        "corner, with its extracted wires and the functional SDC read as for the views (no input driver).",
        "The view is written without the SDC's derates, so the own column is timed without them too, and",
        "the derated column gives the same path with the 5% derates. A clock-to-output arc is read at the",
        "load on the port's driver in the own run. Each cell gives the rising then the falling transition",
        "(of the output, or of the input for a constraint). The difference is view minus own, and an arc",
        f"misses beyond {args.tolerance_ps:g} ps.",
        "",
    ] + table
    (args.out / "liberty_check.rst").write_text("\n".join(text) + "\n")
    print("\n".join(table))

    misses = [row for row in rows if row["result"] == "miss"]
    if misses:
        worst = max(misses, key=lambda row: abs(float(row["difference_ps"])))
        print(f"LIBERTY CHECK FAILED: {len(misses)} of {len(rows)} arcs beyond {args.tolerance_ps:g} ps, worst "
              f"{worst['arc']} {worst['edge']} at {worst['corner']}: {worst['difference_ps']} ps")
        return 1
    print(f"LIBERTY CHECK PASSED: {len(rows)} arcs within {args.tolerance_ps:g} ps")
    return 0


try:
    sys.exit(main())
except CannotRun as error:
    print(f"LIBERTY CHECK FAILED: cannot check: {error}")
    sys.exit(2)
