# ------------------------------------------------------------------------
# check_peaks.py
# Peak memory of each flow stage against a limit
# ------------------------------------------------------------------------

import re
import sys
from pathlib import Path

logs = Path(sys.argv[1])
limit_kb = int(sys.argv[2])
stages = sys.argv[3:]

failed = 0
print(f"{'stage':<12} {'peak GiB':>9} {'time s':>8}")
for stage in stages:
    peak_file = logs / f"{stage}.peak"
    if not peak_file.exists():
        print(f"{stage:<12} FAIL no {peak_file}")
        failed += 1
        continue
    match = re.fullmatch(r"peak (\d+) kB, ([\d.]+) s", peak_file.read_text().strip().splitlines()[-1])
    if not match:
        print(f"{stage:<12} FAIL unread line in {peak_file}")
        failed += 1
        continue
    peak_kb = int(match.group(1))
    verdict = "" if peak_kb <= limit_kb else f"  FAIL over {limit_kb / 2**20:.1f} GiB"
    failed += bool(verdict)
    print(f"{stage:<12} {peak_kb / 2**20:>9.2f} {float(match.group(2)):>8.0f}{verdict}")

print(f"check_peaks: {'FAIL' if failed else 'PASS'}, {len(stages) - failed} of {len(stages)} stages within {limit_kb / 2**20:.1f} GiB")
sys.exit(1 if failed else 0)
