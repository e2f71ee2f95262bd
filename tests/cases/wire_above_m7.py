"""Copy a routed DEF with the first M7 segment of a signal net moved to M8."""
import sys

source, target = sys.argv[1], sys.argv[2]
in_nets = False
moved = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and not moved and (" ROUTED M7 " in line or " NEW M7 " in line):
            line = line.replace(" M7 ", " M8 ", 1)
            moved = True
        out.write(line)
if not moved:
    sys.exit("no M7 segment of a signal net in " + source)
