"""Point the patched copy's design description and file list at the copy."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/") + "/"

design = json.loads((copy / "design.json").read_text())
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

lines = []
for line in (copy / "rtl" / "files.f").read_text().splitlines():
    text = line.split("//", 1)[0].split("#", 1)[0].strip()
    lines.append(prefix + text if text else line)
(copy / "rtl" / "files.f").write_text("\n".join(lines) + "\n")
