#!/usr/bin/env python3
"""Copy a GDSII stream with the dates of the library and its structures cleared."""

import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES_LENGTH = 4 + 12 * 2


def fail(message):
    sys.exit("gds_dates.py: %s" % message)


def clear_dates(data, name):
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        fail("%s does not begin with a GDSII header" % name)
    record = struct.Struct(">HH").unpack_from
    position = 0
    libraries = 0
    size = len(data)
    while True:
        if position + 4 > size:
            fail("%s ends before its ENDLIB record" % name)
        length, kind = record(data, position)
        if length < 4 or length % 2 or position + length > size:
            fail("%s has a record of %d bytes at byte %d" % (name, length, position))
        if kind == BGNLIB or kind == BGNSTR:
            if length != DATES_LENGTH:
                fail("%s has a date record of %d bytes at byte %d" % (name, length, position))
            data[position + 4:position + length] = bytes(length - 4)
            libraries += kind == BGNLIB
        elif kind == ENDLIB:
            break
        position += length
    if libraries != 1:
        fail("%s has %d BGNLIB records" % (name, libraries))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py SOURCE TARGET")
    source, target = sys.argv[1:]
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        fail("%s is missing or empty" % source)
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    clear_dates(data, source)
    with open(target, "wb") as stream:
        stream.write(data)


if __name__ == "__main__":
    main()
