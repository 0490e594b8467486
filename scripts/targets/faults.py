#!/usr/bin/env python3
"""Runs each target check on its planted bad case and fails unless the planted misses are caught."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases/targets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/targets_faults", help="folder for the checks' logs and tables")
    parser.add_argument("--only", help="run the cases of this check alone (its file name without .py)")
    args = parser.parse_args()
    passed = failed = 0

    for fault in json.loads((CASES / "faults.json").read_text()):
        script = Path(fault["script"])
        if args.only and script.stem != args.only:
            continue
        name = f"{script.stem} on {fault['case']}" + (f" ({' '.join(fault['arguments'])})" if fault.get("arguments") else "")
        command = [sys.executable, str(script), fault["level"], "--levels", str(CASES / fault["case"] / "levels.json"),
                   "--work", str(Path(args.work) / fault["case"] / script.stem)] + fault.get("arguments", [])
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        print("\n".join(f"      {line}" for line in lines), flush=True)

        # The check must fail on the planted items and on nothing it could not measure. Items under
        # "cannot" are planted inputs that it must refuse to measure, each with words of its reason.
        fails = fault.get("fails", [])
        cannot = fault.get("cannot", {})
        missed = [item for item in fails if not any(line.startswith(f"FAIL  {item}:") for line in lines)]
        wrong = [item for item in fault.get("passes", []) if not any(line.startswith(f"pass  {item}:") for line in lines)]
        measured = [item for item, reason in cannot.items()
                    if not any(line.startswith(f"FAIL  {item}: cannot be measured: ") and reason in line for line in lines)]
        broken = [line for line in lines if "cannot be measured" in line
                  and not any(line.startswith(f"FAIL  {item}: ") for item in cannot)]
        problems = []
        if result.returncode == 0:
            problems.append("it exited 0")
        if missed:
            problems.append(f"it did not fail {', '.join(missed)}")
        if measured:
            problems.append(f"it did not refuse {', '.join(measured)} for the planted reason")
        if wrong:
            problems.append(f"it did not pass {', '.join(wrong)}")
        if broken:
            problems.append(f"it could not measure: {broken[0]}")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}" + (f"\n{result.stderr}" if result.stderr else ""))
        else:
            passed += 1
            print(f"pass  {name}: failed on the {len(fails) + len(cannot)} planted items")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
