import argparse
import csv
import hashlib
import mmap
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["pfu_port", "pfu_top"]
VIEW_CORNERS = ["slow", "typical", "fast"]
SPEF_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
FLAT_REPORTS = ["flat_timing.csv", "flat_timing.txt", "flat_paths_slow.txt", "flat_paths_fast.txt"]

# scripts and constraints that write the partition's views
VIEW_SCRIPTS = ["flow/pfu_port/views.tcl", "flow/pfu_port/setup.tcl", "flow/pfu_port/checks.tcl",
                "constraints/pfu_port/func.sdc"]


class Failed(Exception):
    pass


def copies(port, top, reports, views):
    """Hand-off name and source of every file that is copied as it stands."""
    table = {
        "gds/pfu_port.gds": port / "final.gds",
        "gds/pfu_top.gds": top / "final.gds",
        "lef/pfu_port.lef": views / "pfu_port.lef",
        "netlist/pfu_port.v": port / "final.v",
        "netlist/pfu_top.v": top / "final.v",
    }
    for corner in VIEW_CORNERS:
        table[f"lib/pfu_port_{corner}.lib"] = views / f"pfu_port_{corner}.lib"
        table[f"lib/pfu_port_{corner}.latency"] = views / f"pfu_port_{corner}.latency"
    for level in LEVELS:
        for mode in MODES:
            table[f"sdc/{level}_{mode}.sdc"] = ROOT / "constraints" / level / f"{mode}.sdc"
    for name in FLAT_REPORTS:
        table[f"reports/{name}"] = reports / name
    return table


def written():
    """Hand-off names of the files that the target's own sessions and scripts write."""
    names = ["lef/pfu_top.lef", "sdc/pfu_port_budgets.csv", "liberty_check.csv", "liberty_check.rst"]
    names += [f"spef/{level}_{corner}.spef" for level in LEVELS for corner in SPEF_CORNERS]
    return names


# what each kind of file must hold; a GDS structure name is its record header (0x0606) and the name
def markers(name):
    level = "pfu_top" if "pfu_top" in name else "pfu_port"
    if name == "gds/pfu_top.gds":
        return [b"\x06\x06pfu_top", b"\x06\x06pfu_port"]
    if name.startswith("gds/"):
        return [b"\x06\x06pfu_port"]
    if name.startswith("lef/"):
        return [f"MACRO {level}".encode()]
    if name.endswith(".latency"):
        return [b"."]
    if name.startswith("lib/"):
        return [f"library ({Path(name).stem})".encode()]
    if name.startswith("netlist/"):
        return [f"module {level}".encode()]
    if name.startswith("spef/"):
        return [f'*DESIGN "{level}"'.encode()]
    if name.endswith(".sdc"):
        return [b"create_clock"]
    return []


def usable(path):
    return path.is_file() and path.stat().st_size > 0


def check_inputs(args):
    problems = [] if shutil.which("openroad") else ["openroad is not on the PATH"]
    sources = [args.port / "final.odb", args.top / "final.odb", ROOT / "signoff/pfu_port.toml"]
    sources += [args.top / "port" / f"pfu_port_{corner}.lib" for corner in SPEF_CORNERS]
    sources += [path for name, path in copies(args.port, args.top, args.reports, args.port / "views").items()
                if not name.startswith(("lef/", "lib/"))]
    for path in sources:
        if not path.is_file():
            problems.append(f"no file at {path}")
        elif path.stat().st_size == 0:
            problems.append(f"empty file at {path}")
    if problems:
        raise Failed("; ".join(problems))
    print(f"handoff: {len(sources)} inputs present")


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failed(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def views_current(args):
    """The partition's own views serve when each is no older than its database and than every script and
    constraint file that writes them. A checkout gives every file a new time, so a file without
    uncommitted changes may count by its last commit's time instead."""
    views = args.port / "views"
    names = ["pfu_port.lef"] + [f"pfu_port_{corner}{kind}" for corner in VIEW_CORNERS for kind in (".lib", ".latency")]
    missing = [name for name in names if not usable(views / name)]
    if missing:
        return f"no {', '.join(missing)} in {views}"
    written_at = min((views / name).stat().st_mtime for name in names)
    if written_at < (args.port / "final.odb").stat().st_mtime:
        return f"the views in {views} are older than {args.port / 'final.odb'}"
    newer = []
    for name in VIEW_SCRIPTS:
        if (ROOT / name).stat().st_mtime <= written_at:
            continue
        try:
            committed = not git("status", "--porcelain", "--", name) and \
                float(git("log", "-1", "--format=%ct", "--", name).strip() or "inf") <= written_at
        except (Failed, FileNotFoundError):
            committed = False
        if not committed:
            newer.append(name)
    if newer:
        return f"the views in {views} are older than {', '.join(newer)}"
    return None


def collect(args):
    for name, source in copies(args.port, args.top, args.reports, args.views).items():
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if not source.is_file():
            raise Failed(f"no file at {source} for {name}")
        shutil.copyfile(source, target)
    budgets(args.out / "sdc/pfu_port_budgets.csv")


def budgets(path):
    """The partition's port budgets from its sign-off configuration, one row an entry."""
    config = tomllib.loads((ROOT / "signoff/pfu_port.toml").read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise Failed("signoff/pfu_port.toml has no [[timing.port]] entries")
    rows = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        inputs = entry.get("input_ns", ["", ""])
        outputs = entry.get("output_ns", ["", ""])
        rows.append({
            "ports": " ".join(names), "modes": " ".join(entry.get("modes", MODES)),
            "input_min_ns": inputs[0], "input_max_ns": inputs[1],
            "output_min_ns": outputs[0], "output_max_ns": outputs[1],
            "driver": entry.get("driver", ""), "load_ff": entry.get("load_ff", ""),
            "against": entry.get("against", "mean"),
        })
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)


def holds(path, wanted):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return [marker for marker in wanted if data.find(marker) < 0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(args):
    """Every expected file present, not empty and of its kind; then the manifest of the whole folder."""
    expected = sorted(set(copies(Path(), Path(), Path(), Path())) | set(written()))
    problems = []
    for name in expected:
        path = args.out / name
        if not path.is_file():
            problems.append(f"{name} missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} empty")
        else:
            absent = holds(path, markers(name))
            if absent:
                problems.append(f"{name} holds no {absent[0]!r}")
    if problems:
        raise Failed("; ".join(problems))

    files = sorted(path for path in args.out.rglob("*") if path.is_file() and path.name != "MANIFEST")
    lines = [f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(args.out)}" for path in files]
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF PASSED: {len(expected)} files expected, {len(files)} in MANIFEST")


def main():
    parser = argparse.ArgumentParser(description="inputs, collection and final check of the hand-off views")
    parser.add_argument("step", choices=["inputs", "views-current", "collect", "check"])
    parser.add_argument("--port", type=Path, default=Path("build/pfu_port"))
    parser.add_argument("--top", type=Path, default=Path("build/pfu_top"))
    parser.add_argument("--reports", type=Path, default=Path("build/reports"))
    parser.add_argument("--views", type=Path, help="the partition's LEF and Liberty views to hand off")
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    args = parser.parse_args()
    if args.step == "inputs":
        check_inputs(args)
    elif args.step == "views-current":
        reason = views_current(args)
        if reason:
            print(f"handoff: views written afresh, since {reason}")
            return 1
        print(f"handoff: the views in {args.port / 'views'} are current")
    elif args.step == "collect":
        if args.views is None:
            raise Failed("collect needs --views")
        collect(args)
    else:
        check(args)
    return 0


try:
    sys.exit(main())
except Failed as error:
    print(f"HANDOFF FAILED: {error}")
    sys.exit(1)
