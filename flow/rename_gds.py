import struct
import sys

STRNAME = 0x0606
SNAME = 0x1206
ENDLIB = 0x0400


def name_record(name):
    text = name.encode("ascii")
    if len(text) % 2:
        text += b"\0"
    return struct.pack(">HH", 4 + len(text), STRNAME) + text


def main():
    source, target, old_name, new_name = sys.argv[1:5]
    with open(source, "rb") as handle:
        data = handle.read()

    # The records are copied as they are, but for the one that names the top
    # cell, so that the copy keeps the layout's bytes and dates.
    pieces = []
    copied = 0
    position = 0
    structures = []
    references = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            break
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if kind == SNAME:
                references += name == old_name
            else:
                structures.append(name)
                if name == old_name:
                    pieces += [data[copied:position], name_record(new_name)]
                    copied = position + length
        position += length
        if kind == ENDLIB:
            ended = True
            break

    faults = []
    if not ended:
        faults.append(f"no end of library after byte {position}")
    if structures.count(old_name) != 1:
        faults.append(f"{structures.count(old_name)} cells named {old_name}")
    if new_name in structures:
        faults.append(f"a cell named {new_name} already")
    if references:
        faults.append(f"{old_name} placed {references} times, so it is no top cell")
    if faults:
        print(f"views: FAIL, {source} has {', '.join(faults)}")
        return 1

    with open(target, "wb") as handle:
        handle.write(b"".join(pieces) + data[copied:])
    print(f"{target}: top cell {old_name} of {source} renamed {new_name}, {len(structures)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
