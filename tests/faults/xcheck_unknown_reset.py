# Deliberate test bug: writes a copy of the four-state bench that releases axi_aresetn to X instead of 1, so make xcheck XCHECK_BENCH=<copy> must fail.
import sys
from pathlib import Path

text = Path("tests/xcheck/viu_cluster_xcheck.sv").read_text()
release = "axi_aresetn = 1'b1;"
if text.count(release) != 1:
    raise SystemExit("the bench no longer releases axi_aresetn in one place")
Path(sys.argv[1]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[1]).write_text(text.replace(release, "axi_aresetn = 1'bx;"))
