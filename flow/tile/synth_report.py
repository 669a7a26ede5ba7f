"""Cell counts of a synthesis run: per unit, total, flops and threshold flavours."""
import json
import re
import sys

reports, flop = sys.argv[1], sys.argv[2]


def count(entry):
    return int(entry["count"])


# Units, from the hierarchical map
units = json.load(open(f"{reports}/units.json"))["modules"]
top = next(name for name, module in units.items() if not any(
    name.lstrip("\\") in other.get("num_submodules_by_type", {}) for other in units.values()))
print(f"{'unit':<16}{'cells':>8}")
for child in sorted(units[top]["num_submodules_by_type"]):
    unit = units["\\" + child]
    print(f"{child.split('$')[0]:<16}{count(unit['num_cells']):>8}")
print(f"{'(own logic)':<16}{int(units[top]['num_cells']['local_count']):>8}")
print(f"{'sum':<16}{count(units[top]['num_cells']):>8}  (quick hierarchical map)")
print()

# Flat netlist
# Yosys prints its Liberty reading ahead of the JSON.
text = open(f"{reports}/cells.json").read()
flat = json.loads(text[text.index("{"):])
module = next(iter(flat["modules"].values()))
types = {name: int(entry) if isinstance(entry, (int, str)) else count(entry)
         for name, entry in module["num_cells_by_type"].items()}
total = sum(types.values())
flavours = {"R": 0, "L": 0, "SL": 0}
for name, number in types.items():
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", name)
    if match:
        flavours[match.group(1)] += number
flops = sum(number for name, number in types.items() if name.startswith("DFF"))
others = {name: number for name, number in types.items() if name.startswith(("DFF", "SDF", "DHL", "DLL"))
          and name != flop}
gates = sum(number for name, number in types.items() if name.startswith("ICG"))
area = float(module.get("area", 0) or 0)
print(f"total cells      {total}")
print(f"cell area        {area:.1f} um2")
print(f"flops            {flops} ({flop})")
print(f"clock gates      {gates}")
for key, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"{label:<17}{flavours[key]} ({100 * flavours[key] / total:.1f}%)")
if others:
    sys.exit(f"registers other than {flop}: {others}")
