#!/usr/bin/env python3
"""Turn one output port of a flat netlist into an internal wire: drop_output.py PORT IN.v OUT.v"""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
