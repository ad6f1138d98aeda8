#!/usr/bin/env python3
"""Copy a netlist with the scan enable pad's core net tied low.

The pads are black boxes to the equivalence checker, so holding the scan_en port low does not
reach the scan flops through its pad. The copy ties the pad's core-side net to 0 instead. The
reference needs no such tie, since nothing in the RTL reads scan_en. test_mode stays free in both
designs: tying it in the reference as well left the checker without a proof.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\([^;]*?\.p2c\(([^()]*?)\)", text, re.S)
if not match:
    sys.exit("no p2c pin found on u_pad_scan_en")
net = match.group(1).strip()
text = text[:match.start(1)] + text[match.end(1):]
text, count = re.subn(r"\nendmodule", f"\n  assign {net} = 1'b0;\nendmodule", text, count=1)
if count != 1:
    sys.exit("no module end found")
open(target, "w").write(text)
print(f"scan enable net {net} tied low")
