"""Usage: openroad -exit -no_init -no_splash -python scripts/slvt_share.py PARTITION.odb TOP.odb REPORT.txt

Share of SLVT cells at each level and over the chip (the top and four partitions), against the
specification's 25%. Fill and decap cells (LEF class CORE SPACER), taps (CORE WELLTAP) and blocks
(the SRAMs, and at the top the partitions, which are counted from their own database) are left out.
"""

import re
import sys
from pathlib import Path

import odb

SLVT_MAX_PCT = 25.0
PARTITIONS = 4
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")


class CannotRun(Exception):
    pass


def count(path, top):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    block = db.getChip().getBlock()
    if block.getName() != top:
        raise CannotRun(f"{path} holds {block.getName()}, not {top}")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    left_out = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in LEFT_OUT:
            key = "BLOCK" if master.isBlock() else kind
            left_out[key] = left_out.get(key, 0) + 1
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if not found:
            unknown.add(master.getName())
            continue
        counts[FLAVOURS[found.group(1)]] += 1
    if unknown:
        raise CannotRun(f"{path}: cells of no known threshold flavour: {', '.join(sorted(unknown)[:5])}")
    if not sum(counts.values()):
        raise CannotRun(f"{path} holds no standard cell")
    return counts, left_out


def line(name, counts, left_out=None):
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    text = f"{name:<24} {total:>8} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} {share:>7.2f}%"
    if left_out is not None:
        text += "  left out: " + ", ".join(f"{kind} {number}" for kind, number in sorted(left_out.items()))
    return share, text


def main():
    if len(sys.argv) != 4:
        raise CannotRun("usage: slvt_share.py PARTITION.odb TOP.odb REPORT.txt")
    partition_path, top_path, report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    report.unlink(missing_ok=True)
    partition, partition_left_out = count(partition_path, "pfu_port")
    top, top_left_out = count(top_path, "pfu_top")
    chip = {flavour: top[flavour] + PARTITIONS * partition[flavour] for flavour in FLAVOURS.values()}

    lines = [f"{'level':<24} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>8}"]
    shares = {}
    for name, counts, left_out in (("pfu_port", partition, partition_left_out), ("pfu_top", top, top_left_out),
                                   (f"chip (top + {PARTITIONS} x port)", chip, None)):
        shares[name], text = line(name, counts, left_out)
        lines.append(text)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    over = [f"{name} {share:.2f}%" for name, share in shares.items() if share > SLVT_MAX_PCT]
    if over:
        print(f"SLVT CHECK FAILED: above {SLVT_MAX_PCT}%: {', '.join(over)}")
        return 1
    print(f"SLVT CHECK PASSED: at most {max(shares.values()):.2f}% (limit {SLVT_MAX_PCT}%)")
    return 0


try:
    sys.exit(main())
except (CannotRun, RuntimeError) as error:
    print(f"SLVT CHECK FAILED: cannot check: {error}")
    sys.exit(2)
