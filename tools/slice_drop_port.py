#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",?\s*\b%s\b" % re.escape(port), "", text[:header_end], count=1)
header = header.replace("(,", "(")
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:], count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(header + body)
