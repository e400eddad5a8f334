#!/usr/bin/env python3
"""Write a copy of a netlist with one instance of a cell kind turned into another kind."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True)
parser.add_argument("--from", dest="old", required=True, help="cell kind, such as AND2")
parser.add_argument("--to", dest="new", required=True, help="kind that takes its place, such as OR2")
parser.add_argument("--out", required=True)
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^module\s+" + re.escape(args.top) + r"\b", text, re.MULTILINE)
if module is None:
    sys.exit(f"no module {args.top} in {args.netlist}")

# the first instance of the kind in the top, any drive strength and Vt
instance = re.compile(r"^(\s*)" + re.escape(args.old) + r"(x\w+)\s+(\S+)\s*\(", re.MULTILINE)
found = instance.search(text, module.end())
end = text.find("endmodule", module.end())
if found is None or found.start() > end:
    sys.exit(f"no {args.old} cell in {args.top}")

old_master = args.old + found.group(2)
new_master = args.new + found.group(2)
print(f"{found.group(3)}: {old_master} now {new_master}")
edited = text[:found.start(1)] + found.group(1) + new_master + text[found.end(2):]
open(args.out, "w").write(edited)
