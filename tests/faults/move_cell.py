#!/usr/bin/env python3
"""Deliberate test bug: moves one placed cell of a DEF by one site, in place, for the frozen check's fault."""
import re
import sys

SITE = 54

path = sys.argv[1]
text = open(path).read()
start = text.index("\nCOMPONENTS ")
placed = re.compile(r"^(\s*- (?!FILLER_)(\S+) \S+ .*?\+ PLACED \( )(\d+) (\d+ \) \S+ ;)", re.M)
found = placed.search(text, start)
if found is None:
    sys.exit(f"{path}: no placed cell to move")
moved = f"{found.group(1)}{int(found.group(3)) + SITE} {found.group(4)}"
open(path, "w").write(text[:found.start()] + moved + text[found.end():])
print(f"moved {found.group(2)} by {SITE} database units in {path}")
