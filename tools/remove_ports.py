#!/usr/bin/env python3
"""Copy a flat gatesyn netlist without some output ports, for an equivalence
check against a reference written with --remove-port."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

module = re.search(r"module %s\s*\((.*?)\);" % re.escape(top), text, re.S)
names = [name.strip() for name in module.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:module.start(1)] + kept + text[module.end(1):]

for port in ports:
    # the declaration goes, the wire stays so that its drivers still read
    text, count = re.subn(r"^(\s*)output (\[\d+:\d+\] )?%s;" % re.escape(port),
                          r"\1wire \2%s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output {port} in {top}")

open(target, "w").write(text)
