#!/usr/bin/env python3
"""Short text excerpt of a sign-off report.json, for runs/.

A line per check as the command prints it, and the items of the checks that
a release record cites.
"""

import json
import sys

CITED = ("frozen", "goals", "levels", "record", "equiv", "drc", "lvs", "antenna", "slack", "ir", "power",
         "mutants", "coverage")
STATUS = {"pass": "PASS", "fail": "FAIL", "error": "ERROR", "na": "N/A", "not_applicable": "N/A"}


def main():
    path, label = sys.argv[1:3]
    report = json.load(open(path))
    print(f"signoff {report['version']}: {report['name']} ({label})")
    for name, check in report["checks"].items():
        status = STATUS.get(check["status"], check["status"].upper())
        items = check.get("items", [])
        if status == "N/A":
            notes = check.get("notes") or [""]
            print(f"N/A   {name:12s} {notes[0]}")
            continue
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{status:5s} {name:12s} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        if name in CITED:
            for item in items:
                print(f"        {item['status']} {item['name']}: {item['text'][:150]}")
    print(f"SIGNOFF {report['verdict'].upper()} {report['name']}")


if __name__ == "__main__":
    main()
