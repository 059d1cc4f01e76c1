import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# port declarations of the module, up to its first instance
text = open(arguments.netlist).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.module), text, re.M)
if not start:
    raise SystemExit("error: no module %s in %s" % (arguments.module, arguments.netlist))
header = text[start.end():text.index(";", start.end())]
names = [name.strip() for name in header.replace(")", "").split(",") if name.strip()]
body = text[text.index(";", start.end()) + 1:]
declarations = {}
for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;", body, re.M):
    declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    if len(declarations) == len(names):
        break
missing = [name for name in names if name not in declarations]
if missing:
    raise SystemExit("error: no declaration for ports %s" % " ".join(missing[:5]))

# a module of the same ports around one instance of the view
lines = ["module %s_shell (%s);" % (arguments.module, ", ".join(names))]
for name in names:
    direction, width = declarations[name]
    lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
lines.append("  %s u_view (\n    %s);" % (arguments.module, connections))
lines.append("endmodule")
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("%s_shell: %d ports" % (arguments.module, len(names)))
