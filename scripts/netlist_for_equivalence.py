#!/usr/bin/env python3
"""Copy of a layout netlist with the scan outputs made internal wires, for the equivalence check."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_for_equivalence.py NETLIST COPY")
    with open(sys.argv[1]) as source:
        text = source.read()

    header = re.search(r"module\s+kalimba_lod\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("netlist_for_equivalence: no module kalimba_lod")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in ("scan_out", "\\scan_out")]
    if len(kept) == len(ports):
        sys.exit("netlist_for_equivalence: the netlist has no scan_out port")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    text, count = re.subn(r"\boutput\s*(\[31:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
    if count != 1:
        sys.exit("netlist_for_equivalence: no declaration of scan_out")

    with open(sys.argv[2], "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
