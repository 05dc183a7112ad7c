#!/usr/bin/env python3
"""Copy a routed DEF and add one signal wire on M8 inside the notch.

Usage: spoil_wires.py ROUTED.def BAD.def

The floorplan rules must then fail on a wire in the notch and on a signal
shape above M7 (make check-floorplan-final-selftest).
"""
import sys


def main():
    source, target = sys.argv[1:3]
    added = False
    in_nets = False
    with open(source, encoding="utf-8") as read, open(target, "w", encoding="utf-8") as write:
        for line in read:
            in_nets = in_nets or line.startswith("NETS ")
            write.write(line)
            if in_nets and not added and line.strip().startswith("+ ROUTED"):
                # 200 um by 200 um lies in the notch of a die of 231.12 um.
                write.write("      NEW M8 ( 200000 200000 ) ( 210000 * )\n")
                added = True
    if not added:
        sys.exit(f"spoil_wires.py: no routed net in {source}")


if __name__ == "__main__":
    main()
