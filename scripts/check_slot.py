#!/usr/bin/env python3
# ==========================================================================
# check_slot.py : a level's die, pins and blocks against its release slot
# ==========================================================================

import argparse
import re
import sys


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % section)
    body = match.group(1)
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise ValueError("%s has no DIEAREA" % path)
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*(\([^)]*\)\s*\([^)]*\))", statement)
        places = re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not shapes or not places:
            raise ValueError("pin %s of %s has no shape or placement" % (name, path))
        pins[name] = (tuple(" ".join(shape.split()) for _, shape in shapes),
                      tuple(layer for layer, _ in shapes), tuple(places))
    blocks = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        if master.startswith("fake") or master == "ffu_slice":
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if not place:
                raise ValueError("block %s of %s is not placed" % (name, path))
            blocks[name] = (master,) + place.groups()
    return " ".join(die.group(1).split()), pins, blocks


# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("%s has no SIZE" % path)
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rects = tuple(" ".join(rect.split()) for rect in re.findall(r"RECT\s+([^;]*);", match.group(2)))
        layers = tuple(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        pins.append((match.group(1), layers, rects))
    if not pins:
        raise ValueError("%s has no pins" % path)
    return size.groups(), pins


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True, help="DEF of the released level")
    parser.add_argument("--design", required=True, help="DEF of the level checked")
    parser.add_argument("--reference-lef", help="abstract of the released level")
    parser.add_argument("--design-lef", help="abstract of the level checked")
    args = parser.parse_args()

    faults = []
    try:
        ref_die, ref_pins, ref_blocks = read_def(args.reference)
        new_die, new_pins, new_blocks = read_def(args.design)
    except (OSError, ValueError) as error:
        print("slot %s: FAIL, %s" % (args.level, error))
        return 1

    if ref_die != new_die:
        faults.append("die %s, released %s" % (new_die, ref_die))
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append("pin %s missing" % name)
        elif name not in ref_pins:
            faults.append("pin %s not in the release" % name)
        elif ref_pins[name] != new_pins[name]:
            faults.append("pin %s at %s on %s, released at %s on %s" % (
                name, new_pins[name][2], new_pins[name][1], ref_pins[name][2], ref_pins[name][1]))
    for name in sorted(set(ref_blocks) | set(new_blocks)):
        if ref_blocks.get(name) != new_blocks.get(name):
            faults.append("block %s at %s, released at %s" % (name, new_blocks.get(name), ref_blocks.get(name)))
    print("slot %s: die %s, %d pins, %d macros and slices compared" % (
        args.level, new_die, len(ref_pins), len(ref_blocks)))

    if args.reference_lef or args.design_lef:
        try:
            ref_size, ref_order = read_lef(args.reference_lef)
            new_size, new_order = read_lef(args.design_lef)
        except (OSError, TypeError, ValueError) as error:
            print("slot %s: FAIL, %s" % (args.level, error))
            return 1
        if ref_size != new_size:
            faults.append("abstract %s by %s, released %s by %s" % (new_size + ref_size))
        if [pin[0] for pin in ref_order] != [pin[0] for pin in new_order]:
            faults.append("abstract pin order differs from the release")
        for ref_pin, new_pin in zip(ref_order, new_order):
            if ref_pin != new_pin:
                faults.append("abstract pin %s at %s, released %s at %s" % (
                    new_pin[0], new_pin[2], ref_pin[0], ref_pin[2]))
        print("slot %s: abstract %s by %s um, %d pins in order compared" % (
            args.level, new_size[0], new_size[1], len(ref_order)))

    for fault in faults[:20]:
        print("  " + fault)
    if faults:
        print("slot %s: FAIL, %d differences from the release" % (args.level, len(faults)))
        return 1
    print("slot %s: PASS" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
