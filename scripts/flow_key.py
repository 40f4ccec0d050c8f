#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

# build products and the key of the stage that writes each. a product stands in
# a key by that stage's key, because databases are not byte for byte the same
# when rebuilt, while the keys of committed inputs are.
PRODUCERS = [
    (r"^(.*)/route/([^/]+)/place\.odb$", r"\1/flow/\2/place.key"),
    (r"^(.*)/early/([^/]+)/[^/]+\.(lef|lib)$", r"\1/\2/early_views.key"),
    (r"^(.*)/route/([^/]+)/[^/]+\.(lef|lib)$", r"\1/route/\2/views.key"),
    (r"^(.*)/flow/([^/]+)/[^/]+\.(lef|lib)$", r"\1/flow/\2/abstract.key"),
    (r"^(.*)/spares\.def$", r"\1/spares_def.key"),
    (r"^(.*)/(views|abstract|early_views)\.done$", r"\1/\2.key"),
    (r"^(.*)/final\.(gds|def|v|spef)$", r"\1/final.key"),
    (r"^(.*)/(\w+)\.(odb|v|def)$", r"\1/\2.key"),
]


def producer_key(path, root):
    """the stage key that stands for a build product, or None for a committed file"""
    if os.path.normpath(path).split(os.sep)[0] != root:
        return None
    for pattern, key in PRODUCERS:
        if re.match(pattern, path):
            return re.sub(pattern, key, path)
    sys.exit(f"flow_key: {path} is a build product with no stage key")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key_file")
    parser.add_argument("inputs", nargs="*", help="files, or text after --text")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--build-root", default="build")
    arguments = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for path in arguments.inputs:
        stage_key = producer_key(path, arguments.build_root)
        if stage_key is not None:
            if not os.path.isfile(stage_key) or not os.path.isfile(path):
                if arguments.dry_run:
                    print(f"flow_key: {arguments.key_file} waits for {path}")
                    return
                sys.exit(f"flow_key: missing input {path} or its stage key {stage_key}")
            with open(stage_key) as handle:
                lines.append(f"{handle.readline().strip()}  {path} by {stage_key}")
            continue
        if not os.path.isfile(path):
            # under make -n an earlier stage that would write the input has
            # not run, so the key is left for the real run
            if arguments.dry_run:
                print(f"flow_key: {arguments.key_file} waits for {path}")
                return
            sys.exit(f"flow_key: missing input {path}")
        with open(path, "rb") as handle:
            data = handle.read()
        if path.endswith(".spef"):
            # the writer's date line changes with every extraction
            data = b"".join(line for line in data.splitlines(keepends=True)
                            if not line.startswith(b"*DATE"))
        elif path.endswith((".tcl", ".cfg", ".sdc")) or re.search(r"(^|/)flow/released/[^/]+\.txt$", path):
            # whole-line comments and blank lines leave the result alone
            data = b"".join(line for line in data.splitlines(keepends=True)
                            if line.strip() and not line.lstrip().startswith(b"#"))
        file_digest = hashlib.sha256(data).hexdigest()
        lines.append(f"{file_digest}  {path}")
    for text in arguments.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text:{text}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    content = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    try:
        with open(arguments.key_file) as handle:
            previous = handle.read()
    except FileNotFoundError:
        previous = None
    if previous == content:
        return

    # name the inputs that changed, so that a rerun in the make log has its cause
    if previous is None:
        print(f"flow_key: {arguments.key_file} is new")
    else:
        before = set(previous.splitlines()[1:])
        changed = [line.split("  ", 1)[1] for line in lines if line not in before]
        print(f"flow_key: {arguments.key_file} changed by {', '.join(changed) or 'a removed input'}")
    os.makedirs(os.path.dirname(arguments.key_file) or ".", exist_ok=True)
    with open(arguments.key_file, "w") as handle:
        handle.write(content)


if __name__ == "__main__":
    main()
