#!/usr/bin/env python3

import argparse
import glob
import hashlib
import os
import sys

PARTITIONS = ("plane_slice", "path_unit")
LEVELS = PARTITIONS + ("srg_top",)
CORNERS = ("slow", "typical", "fast")
MISSING = "missing"


def views(level):
    return [f"route/{level}/{level}.lef"] + [f"route/{level}/{level}_{corner}.lib" for corner in CORNERS]


def expected(folder):
    """files every build must hold, and those listed only where they are built"""
    required, optional = [], []
    for level in LEVELS:
        required += [f"route/{level}/final.{kind}" for kind in ("gds", "def", "v")]
        optional.append(f"route/{level}/final.spef")
        # the top's views come from the handoff, which sign-off does not build
        (required if level in PARTITIONS else optional).extend(views(level))
        for stage in ("flow", "route"):
            keys = glob.glob(os.path.join(folder, stage, level, "*.key"))
            optional += [os.path.relpath(path, folder) for path in keys]
    return required, optional


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            # the writer's date line changes with every extraction
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
            return digest.hexdigest()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digests(folder):
    """digest by path relative to the folder, MISSING for a required file that is absent"""
    if not os.path.isdir(folder):
        print(f"build_digest: {folder} is not a folder", file=sys.stderr)
        sys.exit(2)
    required, optional = expected(folder)
    result = {}
    for name in required + optional:
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            result[name] = sha256(path)
        elif name in required:
            result[name] = MISSING
    return result


def main():
    parser = argparse.ArgumentParser(description="sha256 of the layout, views, netlist and stage keys of a build")
    parser.add_argument("folder", nargs="?", default="build")
    parser.add_argument("--compare", metavar="OTHER_FOLDER", help="list only what differs from OTHER_FOLDER")
    arguments = parser.parse_args()

    own = digests(arguments.folder)
    if not arguments.compare:
        for name in sorted(own):
            print(f"{own[name]}  {name}")
        missing = sorted(name for name, digest in own.items() if digest == MISSING)
        if missing:
            print(f"build_digest: {arguments.folder} lacks {len(missing)} files, first {missing[0]}", file=sys.stderr)
            sys.exit(1)
        return

    other = digests(arguments.compare)
    names = sorted(set(own) | set(other))
    differing = 0
    for name in names:
        mine, theirs = own.get(name, MISSING), other.get(name, MISSING)
        # a required file absent from both folders differs too, since nothing shows it equal
        if mine == theirs and mine != MISSING:
            continue
        differing += 1
        print(f"- {mine}  {name}")
        print(f"+ {theirs}  {name}")
    print(f"build_digest: {differing} of {len(names)} files differ between "
          f"{arguments.folder} (-) and {arguments.compare} (+)")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
