#!/usr/bin/env python3
# ============================================================================
# spef.py : block parasitics renamed into the parent
# ============================================================================
# Usage: spef.py BLOCK_SPEF OUT_SPEF
#
# OpenSTA drops the wire load of the block's port nets when the block SPEF is
# read with read_spef -path u_irc, because the port net inside u_irc is then a
# hierarchical net driven from the parent port. This file is read at the top
# instead, so every port net must carry the name of its parent port.

import os
import sys

PARENT = "saker_parent"
INSTANCE = "u_irc"
NET_KEYS = ("*D_NET", "*R_NET")


def fail(message):
    sys.stderr.write(f"spef.py: {message}\n")
    sys.exit(1)


def is_keyword(token):
    return token.startswith("*") and not token[1:2].isdigit()


def split_node(token, delimiter):
    position = 0
    while position < len(token):
        if token[position] == "\\":
            position += 2
        elif token[position] == delimiter:
            return token[:position], token[position:]
        else:
            position += 1
    return token, ""


def escape_dividers(name, divider):
    out = []
    position = 0
    while position < len(name):
        if name[position] == "\\":
            out.append(name[position:position + 2])
            position += 2
            continue
        if name[position] == divider:
            out.append("\\")
        out.append(name[position])
        position += 1
    return "".join(out)


class Renamer:
    def __init__(self, divider, delimiter, ports, aliases):
        self.prefix = INSTANCE + divider
        self.divider = divider
        self.delimiter = delimiter
        self.ports = ports
        self.aliases = aliases

    def name(self, name, token=None):
        if name in self.ports:
            return name
        if (token or name) in self.aliases:
            return self.aliases[token or name]
        # A block name such as u_residual/net13328 is one flat name. Its
        # divider is escaped, because OpenSTA would otherwise look for an
        # instance u_residual inside u_irc.
        return self.prefix + escape_dividers(name, self.divider)

    def node(self, token):
        if token.startswith("*"):
            return token
        base, pin = split_node(token, self.delimiter)
        return self.name(base) + pin


# ----------------------------------------------------------------------------
# First pass
# ----------------------------------------------------------------------------

def port_nets(path):
    # A port net can carry another name in the block (an assign such as
    # scan_out[0] = port_buffer_scan_out_0__net), and the SPEF uses that name.
    # Such a net is renamed to its port. Under u_irc it would be found, but its
    # driver was then reported unannotated (scan_out and hresp here).
    aliases = {}
    net = None
    with open(path, encoding="utf-8", errors="surrogateescape") as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith(NET_KEYS):
                net = line.split()[1]
            elif line.startswith("*P ") and net is not None:
                fields = line.split()
                if net not in aliases or fields[2:3] == ["I"]:
                    aliases[net] = fields[1]
    return aliases


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def read_header(stream, path):
    header = []
    for line in stream:
        header.append(line)
        if line.startswith(NET_KEYS):
            return header
    fail(f"no *D_NET in {path}")


def header_settings(header, path):
    settings = {}
    for line in header:
        fields = line.split()
        if fields and fields[0] in ("*DIVIDER", "*DELIMITER"):
            settings[fields[0]] = fields[1] if len(fields) > 1 else ""
    for key in ("*DIVIDER", "*DELIMITER"):
        if len(settings.get(key, "")) != 1:
            fail(f"no {key} in the header of {path}")
    return settings["*DIVIDER"], settings["*DELIMITER"]


def header_names(header):
    names = {}
    ports = set()
    section = ""
    for line in header:
        fields = line.split()
        if not fields:
            continue
        if is_keyword(fields[0]):
            section = fields[0]
        elif section == "*NAME_MAP" and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif section in ("*PORTS", "*PHYSICAL_PORTS"):
            ports.add(names.get(fields[0], fields[0]))
    return names, ports


def write_header(header, renamer, out):
    section = ""
    for line in header[:-1]:
        fields = line.split()
        if fields and is_keyword(fields[0]):
            section = fields[0]
        if fields and fields[0] == "*DESIGN":
            out.write(f'*DESIGN "{PARENT}"\n')
        elif section == "*NAME_MAP" and len(fields) == 2 and not is_keyword(fields[0]):
            out.write(f"{fields[0]} {renamer.name(fields[1], fields[0])}\n")
        else:
            out.write(line)


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def rewrite_line(line, renamer):
    first = line[:1]
    if first.isdigit():
        fields = line.split()
        nodes = fields[1:-1]
        if all(node.startswith("*") for node in nodes):
            return line
        renamed = [renamer.node(node) for node in nodes]
        if renamed == nodes:
            return line
        fields[1:-1] = renamed
        return " ".join(fields) + "\n"
    if first != "*" or line[1:2].isdigit():
        return line
    fields = line.split()
    if len(fields) < 2 or fields[1].startswith("*"):
        return line
    if fields[0] in NET_KEYS:
        fields[1] = renamer.name(fields[1])
    elif fields[0] in ("*I", "*N"):
        fields[1] = renamer.node(fields[1])
    else:
        return line
    return " ".join(fields) + "\n"


def main():
    if len(sys.argv) != 3:
        fail("usage: spef.py BLOCK_SPEF OUT_SPEF")
    source, target = sys.argv[1:]
    try:
        aliases = port_nets(source)
        stream = open(source, encoding="utf-8", errors="surrogateescape")
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")

    with stream:
        header = read_header(stream, source)
        divider, delimiter = header_settings(header, source)
        names, ports = header_names(header)
        if not any(line.startswith("*DESIGN ") for line in header):
            fail(f"no *DESIGN in the header of {source}")
        if not ports:
            fail(f"no *PORTS in {source}")
        aliases = {net: names.get(port, port) for net, port in aliases.items()}
        renamed = sorted(names.get(net, net) for net, port in aliases.items()
                         if names.get(net, net) != port)
        renamer = Renamer(divider, delimiter, ports, aliases)

        # Kept aside until complete
        partial = target + ".partial"
        with open(partial, "w", encoding="utf-8", errors="surrogateescape") as out:
            write_header(header, renamer, out)
            out.write(rewrite_line(header[-1], renamer))
            nets = 1
            for line in stream:
                if line.startswith(NET_KEYS):
                    nets += 1
                out.write(rewrite_line(line, renamer))
        os.replace(partial, target)

    print(f"spef.py: {nets} nets and {len(names)} names of {source} "
          f"moved under {INSTANCE} in {target}")
    print(f"spef.py: {len(aliases)} port nets, {len(renamed)} of them "
          f"renamed to their port ({', '.join(renamed[:3])}"
          f"{', ...' if len(renamed) > 3 else ''})")


if __name__ == "__main__":
    main()
