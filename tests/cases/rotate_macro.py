#!/usr/bin/env python3
"""Write a copy of a DEF with the first component of one master turned.

Usage: rotate_macro.py IN.def MASTER FROM TO OUT.def
"""
import re
import sys


def main():
    source, master, old, new, target = sys.argv[1:6]
    pattern = re.compile(r"^(\s*-\s+\S+\s+%s\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)%s(\s*;?)"
                         % (re.escape(master), re.escape(old)))
    turned = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if not turned:
                line, count = pattern.subn(r"\g<1>%s\g<2>" % new, line)
                turned = count > 0
            out.write(line)
    if not turned:
        sys.exit("no %s component in %s orientation in %s" % (master, old, source))


if __name__ == "__main__":
    main()
