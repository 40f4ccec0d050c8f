#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key_file")
    parser.add_argument("inputs", nargs="*", help="files, or text after --text")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for path in arguments.inputs:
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
        elif path.endswith((".tcl", ".cfg", ".sdc")):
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
