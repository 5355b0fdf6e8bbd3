#!/usr/bin/env python3
"""Copy a DEF from stdin to stdout with its first COUNT placed cells shifted one site east.

Fill, taps and fixed cells are left where they are, so every shifted cell counts as moved.
"""
import re
import sys

SITE = 54


def main():
    count = int(sys.argv[1])
    placed = re.compile(r"^(\s*- \S+ (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
    inside = False
    for line in sys.stdin:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = placed.match(line) if inside and count else None
        if match and not re.match(r"(FILLER|TAPCELL)", match.group(2)):
            line = "%s%d%s\n" % (match.group(1), int(match.group(3)) + SITE, match.group(4))
            count -= 1
        sys.stdout.write(line)
    if count:
        sys.exit("only some of the cells could be moved")


if __name__ == "__main__":
    main()
