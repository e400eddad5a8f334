"""Copy a flat netlist with one output port made an inner wire."""

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
head_end = text.index(");", text.index("module "))
head = text[:head_end]
head = re.sub(r"(\(\s*|,\s*)" + re.escape(port) + r"(\s*,|\s*$)",
              lambda m: m.group(1) if m.group(2).strip() == "," else "", head, count=1)
head = re.sub(r",\s*$", "", head)
body = text[head_end:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output {port} in {source}")
open(target, "w").write(head + body)
