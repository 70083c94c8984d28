#!/usr/bin/env python3
# ============================================================================
# netlist.py : parent wrapper around one saker_irc instance
# ============================================================================
# Usage: netlist.py BLOCK_NETLIST OUT_V

import re
import sys

BLOCK = "saker_irc"
PARENT = "saker_parent"
INSTANCE = "u_irc"

DECLARATION = re.compile(
    r"^(input|output|inout)\s+(?:wire\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?(.+)$")


def fail(message):
    sys.stderr.write(f"netlist.py: {message}\n")
    sys.exit(1)


def statements(stream):
    text = ""
    for line in stream:
        text += line.split("//", 1)[0]
        while ";" in text:
            statement, text = text.split(";", 1)
            yield " ".join(statement.split())


def read_ports(path):
    # The gate netlist is large, so only its header is read. Ports are
    # declared before the first wire, which ends the scan.
    order = None
    ranges = {}
    directions = {}
    with open(path, encoding="utf-8", errors="replace") as stream:
        for statement in statements(stream):
            if order is None:
                found = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement)
                if found and found.group(1) == BLOCK:
                    order = [name.strip() for name in found.group(2).split(",")
                             if name.strip()]
                continue
            declared = DECLARATION.match(statement)
            if not declared:
                break
            for name in declared.group(3).split(","):
                name = name.strip()
                directions[name] = declared.group(1)
                ranges[name] = (declared.group(2) or "").replace(" ", "")
    if order is None:
        fail(f"no module {BLOCK} in {path}")
    if not order or not directions:
        fail(f"no ports in module {BLOCK} of {path}")
    undeclared = [name for name in order if name not in directions]
    if undeclared:
        fail(f"port {undeclared[0]} of {BLOCK} has no direction in {path}")
    unlisted = [name for name in directions if name not in order]
    if unlisted:
        fail(f"{unlisted[0]} is declared but not in the port list of {BLOCK}")
    return [(name, directions[name], ranges[name]) for name in order]


def write_parent(ports, path):
    names = [name for name, _, _ in ports]
    lines = [f"// {PARENT} : one {BLOCK} wired port to port, from netlist.py",
             "",
             f"module {PARENT} (" + ",\n    ".join(names) + ");"]

    for name, direction, bus in ports:
        lines.append(f" {direction} {bus + ' ' if bus else ''}{name};")

    lines.append("")
    pins = [f".{name}({name})" for name in names]
    lines.append(f" {BLOCK} {INSTANCE} (" + ",\n    ".join(pins) + ");")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist.py BLOCK_NETLIST OUT_V")
    try:
        ports = read_ports(sys.argv[1])
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error.strerror}")
    write_parent(ports, sys.argv[2])
    print(f"netlist.py: {PARENT} with {len(ports)} ports written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
