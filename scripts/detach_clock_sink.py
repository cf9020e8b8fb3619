import re
import sys

source, target, root = sys.argv[1:4]
kind = sys.argv[4] if len(sys.argv) > 4 else "flop"
with open(source) as layout:
    lines = layout.readlines()

# Take the first flop of the first leaf net, or the first SRAM clock pin, off the tree and hang it
# on the root net.
sink = None
for number, line in enumerate(lines):
    if sink is not None:
        break
    if kind == "flop" and line.startswith("    - clknet_leaf") and line.split()[1].endswith("_" + root):
        found = re.search(r" (\( \S+\$_DFF\S* CLK \))", line)
    elif kind == "sram" and line.startswith("    - sram_clock_"):
        found = re.search(r" (\( \S+u_macro clk \))", line)
    else:
        continue
    if found:
        sink = found.group(1)
        lines[number] = line.replace(" " + sink, "", 1)
for number, line in enumerate(lines):
    if sink and line.startswith("    - %s ( PIN %s )" % (root, root)):
        lines[number] = line.replace("( PIN %s )" % root, "( PIN %s ) %s" % (root, sink), 1)
        break
else:
    sys.exit("no leaf sink or root net %s found in %s" % (root, source))

with open(target, "w") as layout:
    layout.writelines(lines)
print("moved %s onto %s" % (sink, root))
