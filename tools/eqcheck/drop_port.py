#!/usr/bin/env python3
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: the top has no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
