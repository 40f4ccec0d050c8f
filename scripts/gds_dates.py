#!/usr/bin/env python3

import argparse
import os
import struct
import sys
import tempfile

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# modification and access dates, six 2-byte integers each
DATES = 24


class StreamError(Exception):
    pass


def zero_dates(data):
    """the stream with the dates of every BGNLIB and BGNSTR set to zero, and the structure count"""
    result = bytearray(data)
    offset = 0
    libraries = structures = 0
    while True:
        if offset == len(data):
            raise StreamError(f"the stream ends at byte {offset} with no ENDLIB")
        if offset + 4 > len(data):
            raise StreamError(f"the stream ends inside a record header at byte {offset}")
        length, record = struct.unpack_from(">HH", data, offset)
        if offset == 0 and record != HEADER:
            raise StreamError(f"the stream begins with record 0x{record:04x}, not HEADER")
        if length < 4 or length % 2:
            raise StreamError(f"record 0x{record:04x} at byte {offset} has a bad length of {length}")
        if offset + length > len(data):
            raise StreamError(f"record 0x{record:04x} at byte {offset} runs {offset + length - len(data)} "
                              "bytes past the end of the stream")

        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise StreamError(f"record 0x{record:04x} at byte {offset} has a bad length of {length}")
            if record == BGNLIB:
                libraries += 1
                if libraries > 1 or structures:
                    raise StreamError(f"BGNLIB at byte {offset} follows a library or a structure")
            elif not libraries:
                raise StreamError(f"BGNSTR at byte {offset} comes before BGNLIB")
            else:
                structures += 1
            result[offset + 4:offset + length] = bytes(DATES)

        offset += length
        if record == ENDLIB:
            break

    if not libraries:
        raise StreamError("the stream has no BGNLIB")
    # zeros after ENDLIB are tape padding, anything else is a second stream or damage
    if any(data[offset:]):
        raise StreamError(f"{len(data) - offset} bytes after ENDLIB at byte {offset} are not padding")
    return bytes(result), structures


def rewrite(path):
    with open(path, "rb") as handle:
        data = handle.read()
    result, structures = zero_dates(data)
    if result != data:
        descriptor, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)), prefix=".gds_dates.")
        try:
            with os.fdopen(descriptor, "wb") as handle:
                handle.write(result)
            os.chmod(temporary, os.stat(path).st_mode & 0o7777)
            os.replace(temporary, path)
        except OSError:
            os.unlink(temporary)
            raise
    return structures


def main():
    parser = argparse.ArgumentParser(description="set the library and structure dates of GDSII streams to zero")
    parser.add_argument("streams", nargs="+")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.streams:
        try:
            structures = rewrite(path)
        except (OSError, StreamError) as error:
            print(f"gds_dates: {path}: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"gds_dates: {path}: dates of the library and {structures} structures are zero")
    sys.exit(status)


if __name__ == "__main__":
    main()
