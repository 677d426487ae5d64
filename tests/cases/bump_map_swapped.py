import sys

# copy of a bump map with the supplies of its first VDD and first VDD_XB
# bumps exchanged, so that the counts of each supply stay right
source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().splitlines()
column = lines[1].split(",").index("net")
first = {}
for number, line in enumerate(lines[2:], start=2):
    net = line.split(",")[column]
    if net in ("VDD", "VDD_XB") and net not in first:
        first[net] = number
if len(first) != 2:
    sys.exit(f"{source}: no VDD and VDD_XB bumps to swap")
for net, number in first.items():
    fields = lines[number].split(",")
    fields[column] = "VDD_XB" if net == "VDD" else "VDD"
    lines[number] = ",".join(fields)
    print(f"swapped: {lines[number]}")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
