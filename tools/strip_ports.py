#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires.

The equivalence job compares the netlist against a reference whose scan outputs
were removed, so the copy must lack them too. The nets stay, as plain wires.
"""
import re
import sys


def strip(text, ports):
    for port in ports:
        # Drop the name from the module's port list
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("strip_ports: no module header found")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port")
        kept = ", ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]

        # Declare it as a wire
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration for {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))
    print(f"-- strip_ports: {', '.join(ports)} removed from {target}")


if __name__ == "__main__":
    main()
