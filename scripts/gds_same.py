# GDS comparison without time stamps

"""Usage: gds_same.py FIRST.gds SECOND.gds"""

import struct
import sys

# Records whose data are dates: BGNLIB and BGNSTR
DATED = {0x0102, 0x0502}


def records(path):
    """Each record's type and data, with the dates blanked."""
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        yield kind, bytes(len(body)) if kind in DATED else body
        position += length


def main():
    first, second = sys.argv[1:3]
    for index, (one, other) in enumerate(zip(records(first), records(second))):
        if one != other:
            print(f"gds_same: FAIL record {index} differs ({one[0]:04x} against {other[0]:04x})")
            sys.exit(1)
    if sum(1 for _ in records(first)) != sum(1 for _ in records(second)):
        print("gds_same: FAIL the files hold different numbers of records")
        sys.exit(1)
    print(f"gds_same: PASS {first} and {second} are the same but for their dates")


if __name__ == "__main__":
    main()
