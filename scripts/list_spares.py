#!/usr/bin/env python3
"""List every spare cell of a DEF with its cell, placement point in um and orientation."""

import argparse
import re
import sys
from pathlib import Path

SPARE_PREFIX = "spare_"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of the spares that an ECO takes, one 'instance<TAB>fix' a line")
    args = parser.parse_args()

    path = Path(args.def_file)
    if not path.is_file():
        sys.exit(f"list_spares: {path} not found")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        sys.exit(f"list_spares: {path} has no units or no COMPONENTS section")
    units = int(units.group(1))

    spares = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        if not name.startswith(SPARE_PREFIX):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"list_spares: {name} is not placed")
        spares.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    if not spares:
        sys.exit(f"list_spares: no {SPARE_PREFIX}* cells in {path}")

    used = None
    if args.used:
        used = {}
        for line in Path(args.used).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, fix = line.partition("\t")
                used[name] = fix.strip()
        unknown = sorted(set(used) - {name for name, *_ in spares})
        if unknown:
            sys.exit(f"list_spares: {', '.join(unknown)} of {args.used} not among the spares of {path}")

    islands = {re.sub(r"_[a-z]+(_\d+)?$", "", name) for name, *_ in spares}
    with open(args.out, "w") as out:
        out.write(f"{'instance':<24} {'cell':<22} {'x_um':>9} {'y_um':>9} orientation"
                  + ("" if used is None else " use") + "\n")
        for name, master, x, y, orient in sorted(spares, key=lambda spare: natural(spare[0])):
            line = f"{name:<24} {master:<22} {x:9.3f} {y:9.3f} {orient}"
            if used is not None:
                line = f"{line:<79} {used.get(name, '-')}"
            out.write(line + "\n")

        # Spares left by island and kind
        if used is not None:
            kinds = []
            left = {island: {} for island in islands}
            for name, *_ in spares:
                island, kind = re.match(r"(.*?)_([a-z]+)(_\d+)?$", name).group(1, 2)
                if kind not in kinds:
                    kinds.append(kind)
                left[island][kind] = left[island].get(kind, 0) + (name not in used)
            out.write(f"\n{'island':<12} {'left':>4} " + " ".join(f"{kind:>5}" for kind in kinds) + "\n")
            for island in sorted(islands, key=natural):
                out.write(f"{island:<12} {sum(left[island].values()):>4} "
                          + " ".join(f"{left[island].get(kind, 0):>5}" for kind in kinds) + "\n")
    taken = "" if used is None else f" ({len(used)} used)"
    print(f"{len(spares)} spare cells in {len(islands)} islands{taken} listed in {args.out}")


if __name__ == "__main__":
    main()
