import re
import sys

# the project's constraint files that an SDC sources are written in at the line that sources them
SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit("error: %s sources itself" % path)
    lines = []
    for line in open(path):
        match = SOURCE.match(line)
        if match:
            lines.extend(inline(match.group(1), seen | {path}))
        else:
            lines.append(line.rstrip("\n"))
    return lines


sys.stdout.write("\n".join(inline(sys.argv[1], set())) + "\n")
