#!/usr/bin/env python3
"""Length and inversion of each scan chain, from chains.tsv and the netlist.

Prints the simulator's parameter options for the shift testbench. A scan flop
counts one shift and one inversion, since SDFH has only QN. A lockup latch
counts neither. At the top, a row that names a tile instance counts the
tile's own chain of the same index.
"""

import argparse
import os
import re
import sys


def cell_types(path):
    types = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(path) as handle:
        for cell, name in pattern.findall(handle.read()):
            types[name.lstrip("\\")] = cell
    return types


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[1].strip().isdigit():
                continue
            chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            chains.setdefault(chain, []).append((position, name))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def measure(chains, types, tile=None):
    figures = {}
    for chain, names in chains.items():
        length = 0
        inversions = 0
        for name in names:
            hop = re.match(r"u_tile\d+\b", name)
            cell = types.get(name, "")
            if hop and tile is not None:
                tile_length, tile_inversions = tile[chain]
                length += tile_length
                inversions += tile_inversions
            elif cell.startswith("SDFH"):
                length += 1
                inversions += 1
            elif cell.startswith("DLL"):
                continue
            else:
                sys.exit("shift_lengths.py: chain %d lists %s, which is no scan flop, lockup latch or tile"
                         % (chain, name))
        figures[chain] = (length, inversions % 2)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--bench", required=True)
    options = parser.parse_args()

    for path in (options.chains, options.netlist, options.tile_chains, options.tile_netlist):
        if path and not os.path.isfile(path):
            sys.exit("shift_lengths.py: could not run: %s missing" % path)

    tile = None
    if options.tile_chains:
        tile = measure(read_chains(options.tile_chains), cell_types(options.tile_netlist))
    figures = measure(read_chains(options.chains), cell_types(options.netlist), tile)
    if sorted(figures) != [0, 1, 2, 3]:
        sys.exit("shift_lengths.py: %s lists chains %s, not 0 to 3" % (options.chains, sorted(figures)))

    words = []
    for chain, (length, inversion) in sorted(figures.items()):
        words.append("-P%s.LENGTH_%d=%d" % (options.bench, chain, length))
        words.append("-P%s.INVERT_%d=%d" % (options.bench, chain, inversion))
    print(" ".join(words))


if __name__ == "__main__":
    main()
