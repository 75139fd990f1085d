#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# SHARES
# The drops of a partition and of the top add, so the worst partition and the
# top together must also stay within the total.
SHARES = {"mdu_bank": 1.0, "mdu_dispatch": 1.0, "mdu_top": 2.0}
TOTAL = 3.0


def level_drop(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise SystemExit(f"ir: FAIL no {report}")
    data = json.loads(report.read_text())
    name = data.get("name")
    # A level after the handler-base ECO is signed off as NAME-eco.
    if isinstance(name, str) and name.endswith("-eco"):
        name = name[:-len("-eco")]
    if name not in SHARES:
        raise SystemExit(f"ir: FAIL {report} is for {data.get('name')!r}, not a level of this design")
    status = data.get("checks", {}).get("ir", {}).get("status")
    if status is None:
        raise SystemExit(f"ir: FAIL the sign-off run in {folder} did not run its ir check")
    drops = {key: value for key, value in data.get("figures", {}).items()
             if re.fullmatch(r"ir_drop\w*_pct", key)}
    if not drops:
        raise SystemExit(f"ir: FAIL no IR drop figure in {report}")
    for key, value in drops.items():
        if not isinstance(value, (int, float)):
            raise SystemExit(f"ir: FAIL {key} in {report} is not a number: {value!r}")
    return name, max(drops.values())


def main(folders):
    if not folders:
        raise SystemExit("ir: FAIL no sign-off folders given")
    drops = dict(level_drop(folder) for folder in folders)
    missing = sorted(set(SHARES) - set(drops))
    if missing:
        raise SystemExit(f"ir: FAIL no run for {', '.join(missing)}")
    failed = False
    for name, drop in sorted(drops.items()):
        verdict = "pass" if drop <= SHARES[name] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir: {name} {drop:.2f}% of {SHARES[name]:.1f}%, {verdict}")
    worst = max(drops[name] for name in drops if name != "mdu_top")
    total = worst + drops["mdu_top"]
    verdict = "pass" if total <= TOTAL else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir: worst partition and top together {total:.2f}% of {TOTAL:.1f}%, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
