import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["lib-scale", "lib-unclock", "lef-move", "lef-remove"])
parser.add_argument("--input", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--factor", type=float, default=1.0)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
arguments = parser.parse_args()

text = open(arguments.input).read()
pin = re.escape(arguments.pin)

if arguments.kind == "lib-scale":
    # every delay table of the pin's clock to output arcs, times the factor
    match = re.search(r'\n    pin\("%s"\) \{.*?\n    \}\n' % pin, text, re.S)
    if not match:
        sys.exit("error: no pin %s in %s" % (arguments.pin, arguments.input))
    block = match.group(0)

    def scale(table):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) * arguments.factor), table.group(2))
        return table.group(1) + values + ");"

    edited, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*)\);', scale, block)
    if count == 0:
        sys.exit("error: pin %s has no delay table" % arguments.pin)
    text = text.replace(block, edited)
    print("%s: %d delay tables of %s scaled by %g" % (arguments.out, count, arguments.pin, arguments.factor))
elif arguments.kind == "lib-unclock":
    # the pin without its timing groups, as in a view written with the pin held constant
    match = re.search(r'\n    pin\("%s"\) \{.*?\n    \}\n' % pin, text, re.S)
    if not match:
        sys.exit("error: no pin %s in %s" % (arguments.pin, arguments.input))
    block = match.group(0)
    edited, count = re.subn(r"\n      timing\(\) \{.*?\n      \}(?=\n)", "", block, flags=re.S)
    if count == 0:
        sys.exit("error: pin %s has no timing group" % arguments.pin)
    text = text.replace(block, edited)
    print("%s: %d timing groups of %s removed" % (arguments.out, count, arguments.pin))
else:
    match = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (pin, pin), text, re.S)
    if not match:
        sys.exit("error: no pin %s in %s" % (arguments.pin, arguments.input))
    block = match.group(0)
    if arguments.kind == "lef-remove":
        text = text.replace(block, "\n")
        print("%s: pin %s removed" % (arguments.out, arguments.pin))
    else:
        def move(rectangle):
            values = [float(value) for value in rectangle.group(1).split()]
            values = [values[0] + arguments.dx, values[1] + arguments.dy, values[2] + arguments.dx, values[3] + arguments.dy]
            return "RECT  %s ;" % " ".join("%.3f" % value for value in values)

        edited = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", move, block)
        text = text.replace(block, edited)
        print("%s: pin %s moved by %g %g um" % (arguments.out, arguments.pin, arguments.dx, arguments.dy))
open(arguments.out, "w").write(text)
