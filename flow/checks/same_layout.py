#!/usr/bin/env python3
"""Layout digests against a committed release"""

import argparse
import hashlib
import struct
import sys

# GDS records whose body begins with two dates (modification, access)
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


class ParseError(Exception):
    pass


def def_digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def gds_digest(path):
    """SHA-256 of the stream with the dates of every library and cell header set to zero."""
    digest = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ParseError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ParseError(f"{path}: record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise ParseError(f"{path}: {DATED_RECORDS[kind]} of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0 or dated == 0:
        raise ParseError(f"{path}: no GDS library in it")
    return digest.hexdigest(), records, dated


def read_digests(path):
    digests = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ParseError(f"{path}: cannot read '{line.strip()}'")
            revision, kind, value = fields
            digests[(revision, kind)] = value
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="name of the revision in the digest list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--against", required=True, help="committed digest list")
    parser.add_argument("--write", action="store_true", help="print the list's lines for these files instead")
    arguments = parser.parse_args()

    print(f"same layout {arguments.revision}: reading {arguments.def_path} and {arguments.gds}", flush=True)
    def_value = def_digest(arguments.def_path)
    gds_value, records, dated = gds_digest(arguments.gds)
    if arguments.write:
        print(f"{arguments.revision} def_md5 {def_value}")
        print(f"{arguments.revision} gds_sha256_undated {gds_value}")
        return 0

    expected = read_digests(arguments.against)
    failures = 0
    for kind, value, detail in (("def_md5", def_value, "final DEF byte for byte"),
                                ("gds_sha256_undated", gds_value,
                                 f"GDS byte for byte apart from the dates of {dated} headers, {records} records")):
        if (arguments.revision, kind) not in expected:
            print(f"check same_layout_{arguments.revision}_{kind}: FAIL {arguments.against} lists no {kind} "
                  f"for {arguments.revision}")
            failures += 1
            continue
        ok = expected[(arguments.revision, kind)] == value
        failures += not ok
        print(f"check same_layout_{arguments.revision}_{kind}: {'PASS' if ok else 'FAIL'} {detail}, "
              f"{value[:16]} against {expected[(arguments.revision, kind)][:16]}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ParseError, struct.error) as error:
        print(f"same layout: cannot read the inputs: {error}")
        sys.exit(2)
