"""Write a level's signal pins from a routed DEF as a pin map for the layout tool.

python3 flow/scripts/pin_map.py DEF OUT.tcl LABEL
"""

import re
import sys


def main(def_path, out_path, label):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";\n"):
        if not entry.strip() or "+ SPECIAL" in entry:
            continue
        name = re.search(r"^\s*- (\S+)", entry).group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or place is None or place.group(3) != "N":
            sys.exit(f"pin {name}: one shape placed with orientation N expected")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
        pins.append((name, layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                     (x2 - x1) / units, (y2 - y1) / units))
    with open(out_path, "w") as out:
        out.write(f"# Signal pins of {label} as built: name, layer, centre and size in um.\n")
        out.write("# Written by flow/scripts/pin_map.py; do not edit by hand.\n")
        out.write("set pin_map {\n")
        for name, layer, x, y, width, height in pins:
            out.write(f"  {{{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}}}\n")
        out.write("}\n")
    print(f"{len(pins)} pins written to {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
