# ------------------------------------------------------------------------
# spef_drop_nets.py
# Copy of a SPEF file without the named nets
# ------------------------------------------------------------------------

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt")
    source, target, list_file = sys.argv[1:]
    with open(list_file) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    dropped = 0
    kept = 0
    skipping = False
    in_map = False
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                elif not line.strip() == "":
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_drop_nets: unread line: {line.rstrip()}")
                net = names.get(fields[1], plain(fields[1]))
                skipping = net in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                outfile.write(line)
            if line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"spef_drop_nets: no net read from {source}")
    missing = len(drop) - dropped
    print(f"spef_drop_nets: {dropped} nets dropped, {kept} kept, {missing} listed nets not in the file")


if __name__ == "__main__":
    main()
