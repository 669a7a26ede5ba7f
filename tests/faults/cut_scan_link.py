# Deliberate test bug: cuts one scan link in a netlist (the SI pin of the Nth scan flop, or with --tie-se its SE pin tied low), so scripts/scan_shift.py must fail.
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--flop", type=int, default=700, help="which scan flop, counted in netlist order")
parser.add_argument("--tie-se", action="store_true")
args = parser.parse_args()

text = args.netlist.read_text()
flops = list(re.finditer(r"\bSDFH\w+\s+\S+\s*\((.*?)\);", text, re.S))
target = flops[args.flop]
pin = "SE" if args.tie_se else "SI"
body = target.group(1)
damaged = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)" if args.tie_se else f".{pin}()", body, count=1)
if damaged == body:
    raise SystemExit(f"no {pin} pin on flop {args.flop}")
args.output.write_text(text[:target.start(1)] + damaged + text[target.end(1):])
print(f"{pin} of {target.group(0).split()[1]} {'tied low' if args.tie_se else 'cut'}")
