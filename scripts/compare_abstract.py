#!/usr/bin/env python3
"""Abstract comparison between two releases"""

import argparse
import re
import sys


class Failure(Exception):
    pass


def progress(message):
    print(f"compare_abstract: {message}", flush=True)


# Read the macro's size, each pin's use and shapes, and the obstruction shapes
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, not one")
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                raise Failure(f"{path} line {number}: shape not read: {line.strip()}")
            shape = (layer, *words[1:5])
            if pin is not None:
                pins[pin]["shapes"].append(shape)
            elif in_obstruction:
                obstructions.append(shape)
            else:
                raise Failure(f"{path} line {number}: shape outside a pin and the obstructions")
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
    if size is None or not pins:
        raise Failure(f"{path} has no size or no pins")
    return macros[0], size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="abstract of the released layout")
    parser.add_argument("new", help="abstract of the new layout")
    arguments = parser.parse_args()

    progress(f"comparing {arguments.new} with {arguments.released}")
    old_name, old_size, old_pins, old_obstructions = read_abstract(arguments.released)
    new_name, new_size, new_pins, new_obstructions = read_abstract(arguments.new)
    differences = []
    if old_name != new_name:
        differences.append(f"macro {new_name}, released {old_name}")
    if old_size != new_size:
        differences.append(f"size {' x '.join(new_size)} um, released {' x '.join(old_size)} um")

    # Compare each pin whole: name, direction, use and every shape
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing")
        elif name not in old_pins:
            differences.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            old, new = old_pins[name], new_pins[name]
            what = [key for key in ("direction", "use") if old[key] != new[key]]
            if sorted(old["shapes"]) != sorted(new["shapes"]):
                what.append(f"shapes {sorted(new['shapes'])[:2]} against {sorted(old['shapes'])[:2]}")
            differences.append(f"pin {name} differs in {', '.join(what) or 'shape order'}")
    progress(f"{len(new_pins)} pins against {len(old_pins)}, size {' x '.join(new_size)} um")

    # Obstructions follow the routing and may change; report them only
    same = sorted(old_obstructions) == sorted(new_obstructions)
    progress(f"obstructions: {len(new_obstructions)} shapes against {len(old_obstructions)}, "
             f"{'the same' if same else 'changed'}")

    for difference in differences[:20]:
        progress(f"FAIL {difference}")
    if differences:
        raise Failure(f"{len(differences)} differences in size and pins")
    progress("PASS size, pins and pin shapes are those of the released abstract")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        progress(f"FAIL {failure}")
        sys.exit(1)
