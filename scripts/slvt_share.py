# SLVT share of the cells of each level, from its final database
#   openroad -python -exit scripts/slvt_share.py --level viu_tile build/viu_tile/6_final.odb --level viu_cluster ...
# Taps, fill, decaps and the tiles placed in the top are no cells of that level here.
import argparse
import re
import sys

from openroad import Design, Tech

LIMIT_PCT = 28.0
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "CORE_FEEDTHROUGH", "ENDCAP")

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "ODB"), required=True)
arguments = parser.parse_args()

failed = False
keep = []
for name, path in arguments.level:
    tech = Tech()
    design = Design(tech)
    keep.append((tech, design))
    try:
        design.readDb(path)
        block = design.getBlock()
    except Exception as error:
        print(f"slvt_share {name}: FAIL cannot read {path}: {error}")
        failed = True
        continue

    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", master.getName())
        if match:
            counts[match[1]] += 1
        else:
            other += 1

    total = sum(counts.values()) + other
    if total == 0:
        print(f"slvt_share {name}: FAIL no cells in {path}")
        failed = True
        continue
    share = 100.0 * counts["SL"] / total
    good = share <= LIMIT_PCT
    failed |= not good
    print(f"slvt_share {name}: {'PASS' if good else 'FAIL'} {share:.1f}% against {LIMIT_PCT:.0f}% "
          f"({counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT, {other} other of {total} cells)")

sys.exit(1 if failed else 0)
