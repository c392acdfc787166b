"""Usage: ir_split.py PARTITION_REPORT.json TOP_REPORT.json REPORT.txt

The static drops of the partition's grid and of the top's grid add, so their sum on each rail is held
to the specification's 3%. Each level's own share (1.0% and 2.0%) is judged by its sign-off run; this
reads the drop of each rail from the items drop/NET of that run's ir check, and its figure ir_drop_pct.
"""

import json
import re
import sys
from pathlib import Path

SUM_MAX_PCT = 3.0


class CannotRun(Exception):
    pass


def drops(path):
    """{rail: drop in % of the supply} of one sign-off run."""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        run = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"{path} is not JSON: {error}") from None
    figure = run.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path} has no figure ir_drop_pct")
    ir = run.get("checks", {}).get("ir")
    if not ir:
        raise CannotRun(f"{path} has no ir check")
    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            raise CannotRun(f"{path}: {item['name']} gives no drop: {item.get('text', '')[:120]}")
        rails[item["name"][len("drop/"):]] = float(found.group(1))
    if not rails:
        raise CannotRun(f"{path}: the ir check has no drop/NET item")
    if abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CannotRun(f"{path}: ir_drop_pct {figure} is not the worst rail {max(rails.values())}")
    return rails


def main():
    if len(sys.argv) != 4:
        raise CannotRun("usage: ir_split.py PARTITION_REPORT.json TOP_REPORT.json REPORT.txt")
    partition_path, top_path, report = (Path(argument) for argument in sys.argv[1:])
    report.unlink(missing_ok=True)
    partition, top = drops(partition_path), drops(top_path)
    if partition.keys() != top.keys():
        raise CannotRun(f"the levels name different rails: {sorted(partition)} and {sorted(top)}")

    lines = [f"{'rail':<8} {'pfu_port %':>10} {'pfu_top %':>10} {'sum %':>8}"]
    over = []
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        lines.append(f"{rail:<8} {partition[rail]:>10.3f} {top[rail]:>10.3f} {total:>8.3f}")
        if total > SUM_MAX_PCT:
            over.append(f"{rail} {total:.3f}%")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over:
        print(f"IR SPLIT FAILED: above {SUM_MAX_PCT}%: {', '.join(over)}")
        return 1
    print(f"IR SPLIT PASSED: every rail at most {SUM_MAX_PCT}%")
    return 0


try:
    sys.exit(main())
except CannotRun as error:
    print(f"IR SPLIT FAILED: cannot check: {error}")
    sys.exit(2)
