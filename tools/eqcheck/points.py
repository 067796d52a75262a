import json
import os
import sys

work, status, listing = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report_path = os.path.join(work, "report.json")
lines = []


def say(line):
    print(line)
    lines.append(line)


def finish(passed, reason):
    say(("pass: " if passed else "FAIL: ") + reason)
    with open(listing, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    finish(False, f"no readable report {report_path}: {error}")

# report fields
try:
    verdict = report["verdict"]
    code = report["exit_code"]
    end = report["end"]
    why = report["why"]
    comparison = report["comparison"]
    total = comparison["compare_points_comparable"]
    compared = comparison["compare_points_compared"]
    golden = next(design for design in report["designs"] if design["role"] == "golden")
    counts = golden["compare_points"]
    collected = counts["collected"]
    left_open = counts["open"] + counts["agreed_open"] + counts["broken"] + counts["one_sided"]
    skipped = sum(counts["skipped"].values())
    resources = report["resources"]
    run = (f"run: {float(resources['wall_s']):.0f} s, {float(resources['cpu_s']):.0f} s of CPU, "
           f"{resources['peak_rss_mb']} MB at most, {resources['hardware_threads']} threads")
    assumes = report["assumes"]
    diagnosis = report.get("diagnosis", {})
    failing = diagnosis.get("failing", [])
    failing_found = diagnosis.get("failing_found", len(failing))
    open_points = diagnosis.get("open", [])
    undecided_found = diagnosis.get("undecided", len(open_points))
    suspects = diagnosis.get("suspects", [])
    differences = comparison["differences"]
    differences_found = comparison["differences_found"]
except KeyError as error:
    finish(False, f"{report_path} lacks {error}")
except (AttributeError, TypeError, ValueError, StopIteration) as error:
    finish(False, f"{report_path} is not read: {error!r}")


def point_name(entry):
    if isinstance(entry, str):
        return entry
    if isinstance(entry, dict):
        for key in ("golden", "name", "point"):
            if key in entry:
                name = entry[key]
                partner = entry.get("candidate")
                return name if partner in (None, name) else f"{name} (netlist {partner})"
    return json.dumps(entry, sort_keys=True)


# named points, the traced differences first
states = {}
for entry in differences:
    frames = entry.get("frames") if isinstance(entry, dict) else None
    states.setdefault(point_name(entry), "differs" + (f" in frame {frames}" if frames else ""))
for entry in failing:
    states.setdefault(point_name(entry), "differs under paired registers")
for entry in open_points:
    states.setdefault(point_name(entry), "undecided")

passed = (status == 0 and code == 0 and verdict == "EQUIVALENT" and end == "pass"
          and total > 0 and compared == total == collected and left_open == 0 and skipped == 0
          and differences_found == 0 and not states and failing_found == 0 and undecided_found == 0)

points = max(collected, total)
proved = total if passed else 0
named_differ = sum(1 for state in states.values() if state.startswith("differs"))
differ = max(named_differ, failing_found, differences_found)
undecided = max(0, points - proved - differ)

say(f"result: {verdict}, exit {code}" + (f": {why}" if why else ""))
say(f"points: {points} in all, {proved} proved, {differ} differ, {undecided} undecided")
for line in assumes:
    say(f"assumes: {line}")
say(run)

# every point that is not proved
for name, state in states.items():
    say(f"{state}: {name}")
named_undecided = sum(1 for state in states.values() if state == "undecided")
for state, count, named in (("differs", differ, named_differ), ("undecided", undecided, named_undecided)):
    if count > named:
        say(f"{state}: {count - named}{' more' if named else ''}, not named in the report")
for suspect in suspects:
    say(f"suspect: {suspect.get('cell')} ({suspect.get('type')}), net {suspect.get('net')}")

if status != code:
    finish(False, f"the checker exited with {status}, its report says {code}")
if passed:
    finish(True, f"all {total} compare points proved")
finish(False, f"{proved} of {points} compare points proved")
