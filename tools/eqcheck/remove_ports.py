#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as handle:
        text = handle.read()

    # Port list of the top's header
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = re.compile(r"^endmodule", re.M).search(text, body_start)
    body = text[body_start:end.start()]

    # Bond pads are passive metal with no function, and no model exists for them
    body, bonds = re.subn(r"^\s*bondpad_70x70\s+\S+\s*\([^;]*\);\s*\n", "", body, flags=re.M)

    # The removed ports' declarations become wires
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + f"module {top}({kept});" + body + text[end.start():])


if __name__ == "__main__":
    main()
