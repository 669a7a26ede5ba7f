# Deliberate test bug: writes a copy of a netlist with every buffer swapped for the kit's slowest delay cell (HB4xp67), so flat timing, clock skew and the stall and broadcast report must fail on it.
# python3 tests/faults/slow_buffers.py IN.v OUT.v
import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
slow, count = re.subn(r"\bBUFx\w+_ASAP7_75t_(?:SL|R|L)\b", "HB4xp67_ASAP7_75t_R", text)
if count == 0:
    sys.exit(f"no buffer found in {sys.argv[1]}")
Path(sys.argv[2]).write_text(slow)
print(f"{count} buffers swapped for HB4xp67_ASAP7_75t_R")
