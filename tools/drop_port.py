#!/usr/bin/env python3
"""Turn one output port of a flat Verilog netlist into an internal wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\b%s\b" % re.escape(port), "", head)
head = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", head)
body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output {port}")
sys.stdout.write(head + ");" + body)
