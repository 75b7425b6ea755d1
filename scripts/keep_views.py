#!/usr/bin/env python3
"""Moves freshly written slice views over the old ones, keeping each old file
whose content differs from the new one only in its dates (the GDS library
and structure times, the SPEF *DATE line), so that the top's stages, which
hash the views, are not redone for a new date alone.

    keep_views.py NEW_DIR VIEWS_DIR
    keep_views.py --same FILE FILE     exit 0 when the two differ in dates alone
"""
import pathlib
import shutil
import struct
import sys

# GDSII records whose payload starts with twelve 16-bit date fields.
GDS_DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_without_dates(data):
    out = bytearray()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad GDS record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in GDS_DATED:
            record[4:28] = bytes(24)
        out += record
        position += length
    if position != len(data):
        raise ValueError("GDS ends inside a record")
    return bytes(out)


def spef_without_dates(data):
    return b"\n".join(line for line in data.split(b"\n") if not line.startswith(b"*DATE"))


def content(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_without_dates(data)
    if path.suffix == ".spef":
        return spef_without_dates(data)
    return data


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--same":
        first, second = (pathlib.Path(name) for name in sys.argv[2:])
        sys.exit(0 if content(first) == content(second) else 1)
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    new_dir = pathlib.Path(sys.argv[1])
    views = pathlib.Path(sys.argv[2])
    new_files = sorted(p for p in new_dir.iterdir() if p.is_file())
    if not new_files:
        sys.exit(f"keep_views: {new_dir} is empty")
    views.mkdir(parents=True, exist_ok=True)
    names = {p.name for p in new_files}
    for old in views.iterdir():
        if old.name not in names:
            old.unlink()
            print(f"removed {old.name}")
    for new in new_files:
        old = views / new.name
        if old.exists() and content(old) == content(new):
            print(f"kept    {new.name} (same content)")
            continue
        shutil.copyfile(new, old)
        print(f"written {new.name}")
    shutil.rmtree(new_dir)


if __name__ == "__main__":
    main()
