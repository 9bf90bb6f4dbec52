#!/usr/bin/env python3
"""Runs a check on a bad input and passes only if the check fails with the expected verdict line."""
import re
import subprocess
import sys

log, pattern, command = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(log, "w") as out:
    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
with open(log) as text:
    lines = text.read().splitlines()

verdicts = [line for line in lines if re.match(r"(PASS|FAIL) \w+", line)]
if status == 0:
    print("\n".join(lines[-20:]))
    print(f"selftest: the bad input was accepted, see {log}")
    sys.exit(1)
if not verdicts or not re.search(pattern, verdicts[-1]):
    print("\n".join(lines[-20:]))
    print(f"selftest: failed for another reason, see {log}")
    sys.exit(1)
print("\n".join(line for line in lines if line.startswith("FAIL")))
print("selftest: rejected as expected")
