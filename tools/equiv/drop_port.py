#!/usr/bin/env python3
# Netlist copy without an output port

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py TOP PORT NETLIST COPY")
    top, port, source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # Keep the port's net as a wire, or drop the declaration where a wire already stands
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_port: no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        text = declaration.sub("", text, count=1)
    else:
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};", text, count=1)

    with open(target, "w") as stream:
        stream.write(text)
    print(f"drop_port: wrote {target} without the port {port}")


if __name__ == "__main__":
    main()
