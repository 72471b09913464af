#!/usr/bin/env python3
# ============================================================================
# strip_ports.py      turns output ports of a netlist into wires
# ============================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

head_end = text.index(");") + 2
head, body = text[:head_end], text[head_end:]
for port in ports:
    name = re.escape(port)
    head, count = re.subn(rf"\s*\b{name}\b\s*,|,\s*\b{name}\b(?=\s*\))", "", head, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no port {port} in the module header")
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", body,
                          count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port}")

open(target, "w").write(head + body)
