#!/usr/bin/env python3
# deliberate test bug: faults of release 1.2's QP error, edited into the patched copy in place
import sys
from pathlib import Path

SOURCE = Path("build/eco-1.2/src/rtl/tse_intake.sv")

EDITS = {
    "counts_79": [
        (
            "res_hdr && res_data[8:2] > 7'd79;\n",
            "res_hdr && res_data[8:2] > 7'd78;\n",
        ),
    ],
    "late": [
        (
            "  logic qp_error;\n",
            "  logic qp_error;\n  logic qp_error_late;\n",
        ),
        (
            "      err_event <= drop_error || qp_error || (beat_take && res_hdr);\n",
            "      err_event <= drop_error || qp_error_late || (beat_take && res_hdr);\n",
        ),
        (
            "  // a buffer is busy from admission until its plane set is full\n",
            "  always_ff @(posedge clk) begin\n    qp_error_late <= !rst && qp_error;\n  end\n\n"
            "  // a buffer is busy from admission until its plane set is full\n",
        ),
    ],
}

DESCRIPTIONS = {
    "counts_79": "a header with QP 79 counts as an error too",
    "late": "the QP error is counted one clk edge after the other errors",
}

if len(sys.argv) != 2 or sys.argv[1] not in EDITS:
    raise SystemExit(f"usage: {sys.argv[0]} {'|'.join(EDITS)}")
fault = sys.argv[1]

if not SOURCE.is_file():
    raise SystemExit(f"no {SOURCE}: make eco-1.2-source first")
text = SOURCE.read_text()
for old, new in EDITS[fault]:
    if text.count(old) != 1:
        raise SystemExit(f"{fault}: {SOURCE} has {text.count(old)} of {old.strip()!r}, not one")
    text = text.replace(old, new)
SOURCE.write_text(text)
print(f"fault: {DESCRIPTIONS[fault]} in {SOURCE}")
