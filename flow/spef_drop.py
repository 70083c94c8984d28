# ============================================================================
# spef_drop.py : copy of a SPEF without the named nets
# ============================================================================
# Usage: python3 flow/spef_drop.py IN.spef NETS.txt OUT.spef
#
# The first ECO round times the edit on the start's extraction. A net that
# the edit changed must take the placement estimate instead: read from the
# start's SPEF, a reused net keeps its old short wire and hides a new load
# far away (run entries_layout: u_sequencer/reject, 195 um, read +23.6 ps of
# setup before the route and -120.4 ps after it).

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, listing, target = sys.argv[1:4]
    with open(listing) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = 0
    removed = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                index = line.split()[1]
                skipping = plain(names.get(index, index)) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = name
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "nets" or not kept:
        sys.exit(f"spef_drop: no net section read in {source}")
    print(f"spef_drop: {removed} nets dropped, {kept} kept")


if __name__ == "__main__":
    main()
