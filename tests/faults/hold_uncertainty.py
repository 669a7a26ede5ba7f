# Deliberate test bug: writes a copy of an SDC whose hold uncertainty is 1 ns on every clock, so flat timing's hold lines must fail at both corners.
# python3 tests/faults/hold_uncertainty.py IN.sdc OUT.sdc
import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
wide, count = re.subn(r"^set_clock_uncertainty -hold \S+ ", "set_clock_uncertainty -hold 1000 ", text, flags=re.M)
if count == 0:
    sys.exit(f"no hold uncertainty found in {sys.argv[1]}")
Path(sys.argv[2]).write_text(wide)
print(f"{count} hold uncertainties set to 1000 ps")
