#!/usr/bin/env python3
# deliberate test bug: error count faults of release 1.1, edited into the patched copy in place
import sys
from pathlib import Path

SOURCE = Path("build/eco/src/rtl/tse_ring_core.sv")

EDITS = {
    "wraps": [
        (
            "    end else if (err_event && error_count != 16'hffff) begin\n",
            "    end else if (err_event) begin\n",
        ),
    ],
    "late_clear": [
        (
            "  logic cap_rise;\n",
            "  logic cap_rise;\n  logic cap_rise_late;\n",
        ),
        (
            "  // status counters\n",
            "  always_ff @(posedge clk) begin\n    cap_rise_late <= cap_rise;\n  end\n\n  // status counters\n",
        ),
        (
            "    end else if (cap_rise) begin\n      error_count <= {15'd0, err_event};\n",
            "    end else if (cap_rise_late) begin\n      error_count <= {15'd0, err_event};\n",
        ),
    ],
}

DESCRIPTIONS = {
    "wraps": "the error count wraps modulo 2**16 instead of saturating",
    "late_clear": "a capture restarts the error count one clk edge after the capture edge",
}

if len(sys.argv) != 2 or sys.argv[1] not in EDITS:
    raise SystemExit(f"usage: {sys.argv[0]} {'|'.join(EDITS)}")
fault = sys.argv[1]

if not SOURCE.is_file():
    raise SystemExit(f"no {SOURCE}: make eco-source first")
text = SOURCE.read_text()
for old, new in EDITS[fault]:
    if text.count(old) != 1:
        raise SystemExit(f"{fault}: {SOURCE} has {text.count(old)} of {old.strip()!r}, not one")
    text = text.replace(old, new)
SOURCE.write_text(text)
print(f"fault: {DESCRIPTIONS[fault]} in {SOURCE}")
