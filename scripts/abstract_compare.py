import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="port slacks of the view in its shell")
parser.add_argument("--block", required=True, help="port slacks of the routed block")
parser.add_argument("--label", required=True)
parser.add_argument("--optimism", type=float, required=True, help="ps the view may show above the block")
parser.add_argument("--pessimism", type=float, required=True, help="ps the view may show below the block")
parser.add_argument("--exempt", default="", help="ports left out, as glob patterns")
parser.add_argument("--items", default="ports", help="what each line names, for the report")
arguments = parser.parse_args()


def read(file):
    ports = {}
    try:
        open(file).close()
    except OSError as error:
        sys.exit("%s: FAIL, %s" % (arguments.label, error))
    for number, line in enumerate(open(file), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
            sys.exit("%s: FAIL, line %d of %s not understood: %s" % (arguments.label, number, file, line.strip()))
        ports[fields[0]] = (fields[1], fields[2], fields[3])
    if not ports:
        sys.exit("%s: FAIL, no ports in %s" % (arguments.label, file))
    return ports


def slack(text):
    # no path reads INF, and a port that nothing inside loads or drives reads open
    return math.inf if text in ("INF", "open") else float(text)


view = read(arguments.view)
block = read(arguments.block)
# patterns as in Tcl's get_ports, where brackets are part of the name and only * is a wildcard
exempt = [re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$") for pattern in arguments.exempt.split()]
faults = []
if set(view) != set(block):
    only = sorted(set(view) ^ set(block))
    faults.append("ports differ: %s" % " ".join(only[:8]))

compared = {"setup": 0, "hold": 0}
worst = {"setup": (0.0, ""), "hold": (0.0, "")}
for port in sorted(set(view) & set(block)):
    if any(pattern.match(port) for pattern in exempt):
        continue
    for index, check in ((1, "setup"), (2, "hold")):
        from_view = slack(view[port][index])
        from_block = slack(block[port][index])
        timed_view = math.isfinite(from_view)
        timed_block = math.isfinite(from_block)
        if timed_view != timed_block:
            faults.append("%s %s: view %s, block %s" % (port, check, view[port][index], block[port][index]))
            continue
        if not timed_view:
            continue
        difference = from_view - from_block
        compared[check] += 1
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port)
        if difference > arguments.optimism or difference < -arguments.pessimism:
            faults.append("%s %s: view %.1f ps, block %.1f ps (%+.1f)" % (port, check, from_view, from_block, difference))

for check in ("setup", "hold"):
    difference, port = worst[check]
    print("%s: %s at %d %s, largest difference %+.1f ps at %s" % (
        arguments.label, check, compared[check], arguments.items, difference, port or "none"))
for fault in faults[:20]:
    print("%s: %s" % (arguments.label, fault))
if len(faults) > 20:
    print("%s: %d more" % (arguments.label, len(faults) - 20))
if compared["setup"] == 0:
    faults.append("nothing timed")
result = "FAIL" if faults else "PASS"
print("%s: %s, view within +%g/-%g ps of the block, %d faults" % (
    arguments.label, result, arguments.optimism, arguments.pessimism, len(faults)))
sys.exit(1 if faults else 0)
