#!/usr/bin/env python3
import re
import sys
from pathlib import Path

VERDICTS = ("PASS", "FAIL", "OPEN", "NOT_MEASURED", "ERROR")
RESULT = re.compile(r"^RESULT (\S+) (\S+)(?: (.*))?$")


def read_result(path):
    if not path.is_file():
        return path.stem, "ERROR", "no report: the check did not run or stopped early (see its .log)"
    results = [line for line in path.read_text().splitlines() if line.startswith("RESULT")]
    if len(results) != 1:
        return path.stem, "ERROR", f"{len(results)} RESULT lines, not 1 (see its .log)"
    found = RESULT.match(results[0])
    if not found or found.group(2) not in VERDICTS:
        return path.stem, "ERROR", f"cannot read '{results[0][:80]}'"
    log = path.with_suffix(".log")
    ended = re.search(r"ended with status (\d+)", log.read_text()) if log.is_file() else None
    if found.group(2) == "PASS" and ended:
        return found.group(1), "ERROR", f"PASS in the report, but the session ended with status {ended.group(1)}"
    return found.group(1), found.group(2), found.group(3) or ""


def main():
    reports = [Path(argument) for argument in sys.argv[1:]]
    if not reports:
        print("summary: no reports given")
        return 1
    rows = [read_result(path) for path in reports]
    width = max(len(key) for key, _, _ in rows)
    for key, verdict, detail in rows:
        print(f"{key:<{width}}  {verdict:<12}  {detail}")
    misses = [row for row in rows if row[1] != "PASS"]
    print(f"checks: {len(rows) - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
