"""Copy a DEF with one net added, routed on M4 from (50.000, 50.000) to
(52.000, 50.000) um, which lies in window column 5, row 5 of a die cut as the
sign-off's DRC cuts it (120.852 x 192.24 um: 13 columns, 20 rows)."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^NETS (\d+) ;\n", text, re.M)
if not match:
    sys.exit(f"{source} has no NETS section")
net = "    - changed_window_net + USE SIGNAL\n      + ROUTED M4 ( 50000 50000 ) ( 52000 * ) ;\n"
text = text[:match.start()] + f"NETS {int(match.group(1)) + 1} ;\n" + net + text[match.end():]
open(target, "w").write(text)
