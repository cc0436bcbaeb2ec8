import argparse
import struct
import sys

parser = argparse.ArgumentParser(description="copy a GDS stream with its library and structure dates set to zero")
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

with open(args.source, "rb") as stream:
    data = bytearray(stream.read())

# BGNLIB and BGNSTR each hold two dates of six 2-byte fields, the time of
# writing. A stream written without time stamps holds zeros there, as the
# partition's GDS does.
position = 0
dated = 0
ended = False
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"gds_dates: {args.source}: record header cut off at byte {position}")
    length, kind = struct.unpack_from(">HB", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"gds_dates: {args.source}: record of {length} bytes at byte {position} does not fit")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"gds_dates: {args.source}: date record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        dated += 1
    position += length
    if kind == ENDLIB:
        ended = True
        break
if not ended:
    sys.exit(f"gds_dates: {args.source}: no end of library")

with open(args.copy, "wb") as stream:
    stream.write(data)
print(f"gds_dates: {args.copy}, dates cleared in {dated} records")
