import re
import sys

# copy of a sign-off configuration with the feed points of its first VDD_XB
# bump moved 20 um up their straps, off the pad and between two bumps
source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().splitlines()
start = next((n for n, line in enumerate(lines) if line.startswith("sources.VDD_XB")), None)
if start is None or start + 1 >= len(lines) or "[\"M9\"" not in lines[start + 1]:
    sys.exit(f"{source}: no VDD_XB feed points to move")


def moved(match):
    return f'["M9", {match.group(1)}, {float(match.group(2)) + 20.0:.3f}]'


lines[start + 1] = re.sub(r'\["M9", ([-0-9.]+), ([-0-9.]+)\]', moved, lines[start + 1])
print(f"moved: {lines[start + 1].strip()[:120]}")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
