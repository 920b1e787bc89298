"""Hold the hand-off parasitics to sign-off's: worst setup and hold slack
per mode and corner, at registers and at outputs, against the sign-off
report's items, and insertion and skew
per clock against the clock check on sign-off's own parasitics.

usage: handoff_correlation.py REPORT.json SLACK_DIR HANDOFF_CLOCK_DIR CHECK_CLOCK_DIR OUT
"""

import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.005
MODES = ["mii", "rmii", "scan_shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = ["setup", "hold", "output_setup", "output_hold"]


def clock_rows(path):
    """{clock: (late_max, skew)} from one clock report."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 10 and words[-1] in ("PASS", "FAIL") and re.fullmatch(r"\d+", words[1]):
            rows[words[0]] = (float(words[5]), float(words[6]))
    if not rows:
        raise ValueError(f"no clock rows in {path}")
    return rows


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    report_file, slack_dir, handoff_clocks, check_clocks, out_file = sys.argv[1:]
    items = {item["name"]: item["text"] for item in json.load(open(report_file))["checks"]["slack"]["items"]}
    lines, misses = [], 0

    # SLACK
    lines.append(f"{'mode':<11} {'corner':<16} {'check':<12} {'hand-off':>9} {'sign-off':>9} {'diff':>7}")
    for mode in MODES:
        for corner in CORNERS:
            found = {}
            for line in Path(slack_dir, f"{mode}.{corner}.txt").read_text().splitlines():
                words = line.split()
                if len(words) >= 4 and words[2] in CHECKS:
                    found[words[2]] = float(words[3])
            for check in CHECKS:
                key = f"{check}/{mode}/{corner}"
                match = re.match(r"(-?[\d.e+-]+) ns", items.get(key, ""))
                if check not in found or not match:
                    raise SystemExit(f"handoff_correlation: no {check} slack for {mode} {corner}")
                ours, theirs = found[check], float(match[1])
                miss = abs(ours - theirs) > TOLERANCE_NS
                misses += miss
                lines.append(f"{mode:<11} {corner:<16} {check:<12} {ours:9.4f} {theirs:9.4f} {ours - theirs:+7.4f}"
                             + ("  MISS" if miss else ""))

    # CLOCKS
    lines.append("")
    lines.append(f"{'mode':<11} {'corner':<16} {'clock':<12} {'insertion':>19} {'skew':>19}")
    for mode in MODES:
        for corner in CORNERS:
            ours = clock_rows(Path(handoff_clocks, f"{mode}.{corner}.txt"))
            theirs = clock_rows(Path(check_clocks, f"{mode}_{corner}.txt"))
            if set(ours) != set(theirs):
                raise SystemExit(f"handoff_correlation: clocks differ in {mode} {corner}: {sorted(ours)} {sorted(theirs)}")
            for clock in sorted(ours):
                (late, skew), (their_late, their_skew) = ours[clock], theirs[clock]
                miss = abs(late - their_late) > TOLERANCE_NS or abs(skew - their_skew) > TOLERANCE_NS
                misses += miss
                lines.append(f"{mode:<11} {corner:<16} {clock:<12} {late:9.3f} / {their_late:7.3f} {skew:9.3f} / {their_skew:7.3f}"
                             + ("  MISS" if miss else ""))

    verdict = f"{'FAIL' if misses else 'PASS'} handoff_correlation: {misses} figures differ by more than {TOLERANCE_NS * 1000:.0f} ps"
    Path(out_file).write_text("\n".join(lines + ["", verdict, ""]))
    print(verdict)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
