"""Usage: python3 gds_compare.py A.gds B.gds

Exits 0 when the two GDS files hold the same records once the library's and each structure's dates are blanked,
and 1 otherwise. Two streams of the same database differ only in those dates.
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position = 0
    result = []
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        result.append((kind, bytes(len(body)) if kind in DATED else body))
        position += length
    if not result or result[-1][0] != 0x0400:
        sys.exit(f"{path}: no ENDLIB record")
    return result


first, second = records(sys.argv[1]), records(sys.argv[2])
if first == second:
    print(f"gds compare: {len(first)} records equal apart from dates")
    sys.exit(0)
index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
print(f"gds compare: DIFFERENT from record {index} ({len(first)} and {len(second)} records)")
sys.exit(1)
