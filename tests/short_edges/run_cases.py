# ==============================================================================
# run_cases.py : short_edges.py against layouts with known gaps
# ==============================================================================
#
# python3 tests/short_edges/run_cases.py FOLDER
#
# FOLDER holds the cases that make_cases.py wrote. Each case must give the
# exit status and the one rule that its .expected file names ("clean": exit
# 0 and no gap). Exits 1 when a case differs, and 2 when no case is found.

import glob
import os
import re
import subprocess
import sys

folder = sys.argv[1]
cases = sorted(glob.glob(os.path.join(folder, "*.gds")))
if not cases:
    print("ERROR: no case in " + folder)
    sys.exit(2)

wrong = 0
for case in cases:
    name = os.path.splitext(os.path.basename(case))[0]
    expected = open(os.path.join(folder, name + ".expected")).read().strip()
    report = os.path.join(folder, name + ".txt")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", "scripts/short_edges.py",
                          "-rd", "gds=" + case, "-rd", "report=" + report,
                          "-rd", "layers=M2:20/0"], capture_output=True, text=True)
    broken = []
    if os.path.exists(report):
        for line in open(report):
            found = re.match(r"M2\.(S\.\d) (\d+) under", line)
            if found and int(found.group(2)) > 0:
                broken.append(found.group(1))
    if expected == "clean":
        right = run.returncode == 0 and not broken and os.path.exists(report)
    else:
        right = run.returncode == 1 and broken == [expected]
    print("%-5s %-20s expected %-6s got exit %d, rules %s"
          % ("PASS" if right else "FAIL", name, expected, run.returncode,
             " ".join(broken) or "none"))
    wrong += 0 if right else 1

print("%d of %d cases as expected" % (len(cases) - wrong, len(cases)))
sys.exit(1 if wrong else 0)
