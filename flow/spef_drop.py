"""Copy a SPEF file without the nets named in a list.

Usage: spef_drop.py IN.spef OUT.spef NETS.txt

The ECO reads the extraction again after its repairs; the nets that the
repairs changed are left out, so that they keep their placement estimate
rather than the wires they had before. NETS.txt holds one net name a line,
as the database spells it. Names are compared with the SPEF's escapes
removed. Listed nets that the file does not hold (nets that the repairs
created) are counted and need no dropping.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def main(src, dst, nets_file):
    with open(nets_file) as f:
        wanted = {line.strip() for line in f if line.strip()}
    drop = set()
    found = set()
    dropped = 0
    with open(src) as fin, open(dst, "w") as fout:
        in_map = False
        skipping = False
        for line in fin:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name = unescape(parts[1].strip())
                    if name in wanted:
                        drop.add(parts[0])
                        found.add(name)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if key in drop or unescape(key) in wanted:
                    if key not in drop:
                        found.add(unescape(key))
                    skipping = True
                    dropped += 1
                    continue
            fout.write(line)
    missing = wanted - found
    print(f"spef_drop: {dropped} nets left out of {src}, {len(missing)} listed nets not in it")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
