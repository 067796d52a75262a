"""Give the grade's copy its core clock and constraints."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
period_ns = float(sys.argv[2])
prefix = copy.as_posix().rstrip("/") + "/"

design = json.loads((copy / "design.json").read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design.json of {copy} has {len(clocks)} clocks on clk")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
