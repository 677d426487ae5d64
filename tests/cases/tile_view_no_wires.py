"""Copy a tile view with its clock tree path cut to three quarters.

Run S5's views were written without wire parasitics, and their latest
register came out at 188 ps where the extracted tile has 252 ps.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = []
inside = False
scaled = 0
for line in open(source):
    kind = re.match(r'\s*timing_type : (\w+);', line)
    if kind:
        inside = kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path")
    value = re.match(r'(\s*values\(")([-0-9.]+)("\);.*)', line, re.DOTALL)
    if inside and value:
        line = f"{value.group(1)}{float(value.group(2)) * 0.75:.5f}{value.group(3)}"
        scaled += 1
    lines.append(line)
if scaled != 4:
    sys.exit(f"expected rise and fall of two clock_tree_path groups in {source}, found {scaled} values")
open(target, "w").write("".join(lines))
print(f"{target}: clock tree path cut to 75%")
