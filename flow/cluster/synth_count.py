# Cell counts of the top's own logic by unit and in total, tiles left out
import json
import sys

reports, planned = sys.argv[1], int(sys.argv[2])


def load(name):
    # Yosys prints its Liberty reading ahead of the JSON.
    text = open(f"{reports}/{name}").read()
    return json.loads(text[text.index("{"):])["modules"]


def number(entry):
    return int(entry["count"]) if isinstance(entry, dict) else int(entry)


# Units, from the quick hierarchical map, which counts differently from the flat netlist
units = load("units.json")
top = units["\\viu_cluster"]
print(f"{'unit':<16}{'cells':>8}")
for child in sorted(top["num_submodules_by_type"]):
    unit = units["\\" + child]
    print(f"{child.split('$')[0]:<16}{number(unit['num_cells']):>8}")
print()

# Flat netlist
flat = next(iter(load("cells.json").values()))
types = {name: number(entry) for name, entry in flat["num_cells_by_type"].items()}
tiles = types.pop("viu_tile", 0)
cells = sum(types.values())
flops = sum(count for name, count in types.items() if name.startswith(("DFF", "SDF")))
gates = sum(count for name, count in types.items() if name.startswith("ICG"))
print(f"tiles             {tiles:7d}")
print(f"top cells         {cells:7d}  ({100 * cells / planned:.0f}% of the planned {planned})")
print(f"top flops         {flops:7d}")
print(f"top clock gates   {gates:7d}")
