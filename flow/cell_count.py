import re
import sys
from collections import Counter

masters = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s+(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", line)
        if match:
            masters[match.group(1)] += 1

kinds = Counter()
for master, count in masters.items():
    if master.startswith("RM_"):
        kind = "macros"
    elif master.startswith(("sg13g2_dfr", "sg13g2_sdf")):
        kind = "flip-flops"
    elif master.startswith("sg13g2_slgcp"):
        kind = "clock gates"
    elif master.startswith("sg13g2_buf"):
        kind = "buffers"
    elif master.startswith("sg13g2_tie"):
        kind = "ties"
    else:
        kind = "logic"
    kinds[kind] += count

total = sum(kinds.values())
print(f"{'cells':<28}{total:>8}")
print(f"{'cells without buffers, ties':<28}{total - kinds['buffers'] - kinds['ties']:>8}")
for kind in ("flip-flops", "clock gates", "macros", "logic", "buffers", "ties"):
    print(f"{kind:<28}{kinds[kind]:>8}")
