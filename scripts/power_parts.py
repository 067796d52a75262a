"""Sum a sign-off power report's instances by part of the block.

The synthesized netlist is flat, so only registers, clock gates, macros and
the trees keep a name that tells their part; the logic between registers is
one part."""
import csv
import re
import sys

parts = [
    ("residual macros", r"^u_res_buf\d\.u_macro$"),
    ("plane macros", r"^u_plane_\w+\.u_macro$"),
    ("clock trees", r"^(clkbuf_|clkload|u_\S*_clock_buffer$)"),
    ("scan enable tree", r"^scan_en_"),
    ("hold buffers", r"^hold\d+$"),
    ("intake registers", r"^u_intake\."),
    ("transposer registers", r"^u_row\.u_transposer\."),
    ("row transform registers", r"^u_row\."),
    ("column transform registers", r"^u_col\."),
    ("secondary transform registers", r"^u_sec\."),
    ("cost registers", r"^u_cost\."),
    ("decision registers", r"^u_dec\."),
    ("ring registers", r"^u_ring(_core)?\."),
]
totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in parts}
other = [0, 0.0, 0.0, 0.0, 0.0]
with open(sys.argv[1]) as table:
    rows = csv.DictReader(table, delimiter="\t")
    missing = {"instance", "internal_w", "switching_w", "leakage_w", "total_w"} - set(rows.fieldnames or [])
    if missing:
        sys.exit(f"{sys.argv[1]} lacks the columns {sorted(missing)}")
    for row in rows:
        name = row["instance"].replace("\\", "")
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        entry = other
        for part, pattern in parts:
            if re.search(pattern, name):
                entry = totals[part]
                break
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value

print("part\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
grand = 0.0
for name, entry in list(totals.items()) + [("logic, port and repair buffers", other)]:
    print(f"{name}\t{entry[0]}\t" + "\t".join(f"{value * 1e3:.3f}" for value in entry[1:]))
    grand += entry[4]
print(f"block\t\t\t\t\t{grand * 1e3:.3f}")
