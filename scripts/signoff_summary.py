"""The last line of make signoff, from the sign-off run's log and report
and the own checks' outcome.

  signoff: PASS                          SIGNOFF PASS, every own check passed
  signoff: OPEN (open: GROUP: ITEMS)     SIGNOFF OPEN, every own check passed
  signoff: FAIL (reason)                 anything else

Exit status 0 for PASS and OPEN, 1 for FAIL.

usage: signoff_summary.py LOG REPORT OWN_CHECKS_PASSED(0|1)
"""

import json
import re
import sys


def open_items(report):
    """'group: item, item' for each check whose status is open."""
    named = []
    for name, check in report["checks"].items():
        if check["status"] != "open":
            continue
        items = [item["name"] for item in check.get("items", []) if item["status"] != "pass"]
        named.append(f"{name}: {', '.join(items)}" if items else name)
    return named


def summary(log_text, report, own_passed):
    lines = log_text.strip().splitlines()
    verdict = lines[-1] if lines else ""
    match = re.match(r"SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR) ", verdict)
    if not match:
        return "FAIL (no sign-off verdict in the log)"
    if not own_passed:
        return f"FAIL (own checks; sign-off {match[1]})"
    if report is None:
        return "FAIL (no readable sign-off report)"
    if report.get("verdict") != match[1]:
        return f"FAIL (the log says {match[1]}, the report {report.get('verdict')})"
    if match[1] == "PASS":
        return "PASS"
    if match[1] == "OPEN":
        named = open_items(report)
        if not named:
            return "FAIL (an OPEN verdict with no open check)"
        return f"OPEN (open: {'; '.join(named)})"
    return f"FAIL (sign-off {match[1]})"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    log_file, report_file, own = sys.argv[1:]
    try:
        log_text = open(log_file, errors="replace").read()
    except OSError:
        log_text = ""
    try:
        report = json.load(open(report_file))
    except (OSError, ValueError):
        report = None
    line = summary(log_text, report, own == "1")
    print(f"signoff: {line}")
    sys.exit(0 if line == "PASS" or line.startswith("OPEN ") else 1)


if __name__ == "__main__":
    main()
