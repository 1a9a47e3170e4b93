import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

def_file = sys.argv[1]
flavours = Counter()
in_components = False
with open(def_file) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", match.group(1))
            if flavour:
                flavours[flavour.group(1)] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"{def_file}: no standard cells found")
for name in ("L", "SL", "R", "SRAM"):
    print(f"{name:5s} {flavours[name]:7d} {100.0 * flavours[name] / total:6.1f}%")
share = 100.0 * flavours["SL"] / total
print(f"SLVT share {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
if share > SLVT_LIMIT_PCT:
    print(f"FAIL: SLVT share {share:.1f}% is over the limit of {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(1)
