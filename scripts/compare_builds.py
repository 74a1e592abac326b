#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py : are two build folders' results the same, file by file?
# ==============================================================================
#     python3 scripts/compare_builds.py BUILD_A BUILD_B
#
# Compares the databases, layouts, netlists, parasitics and views that each
# level's flow writes, by content. Dates are the only part left out: the
# modification and access dates of the GDS library and of each structure,
# and the *DATE line of a SPEF. Prints EQUAL or DIFF for each file and exits
# 1 when any file differs or is missing from either folder.
import hashlib
import struct
import sys
from pathlib import Path

FILES = {
    "ats_slice": ["7_detail_place.odb", "8_cts.odb", "9_global_route.odb", "10_detail_route.odb",
                  "11_final.odb", "11_final.gds", "11_final.spef", "11_final.v",
                  "views/ats_slice.lef", "views/ats_slice_slow.lib", "views/ats_slice_typical.lib",
                  "views/ats_slice_fast.lib"],
    "ats_elig": ["7_detail_place.odb", "8_cts.odb", "9_global_route.odb", "10_detail_route.odb",
                 "11_final.odb", "11_final.gds", "11_final.spef", "11_final.v",
                 "views/ats_elig.lef", "views/ats_elig_slow.lib", "views/ats_elig_typical.lib",
                 "views/ats_elig_fast.lib"],
    "ats_top": ["1_synth.v", "3_3_detail_place.odb", "4_2_cts_repair.odb", "5_2_repair.odb",
                "5_3_route.odb", "5_4_eco.odb", "6_final.odb", "6_final.gds", "6_final.spef",
                "6_final.v"],
}

GDS_DATED = (0x01, 0x05)   # BGNLIB and BGNSTR carry two dates each


def gds_digest(data):
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4:
            digest.update(data[offset:])
            break
        record = data[offset:offset + length]
        if record[2] in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    digest.update(data[offset:])
    return digest.hexdigest()


def spef_digest(data):
    lines = [line for line in data.split(b"\n") if not line.startswith(b"*DATE")]
    return hashlib.sha256(b"\n".join(lines)).hexdigest()


def file_digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    if path.suffix == ".spef":
        return spef_digest(data)
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_builds.py BUILD_A BUILD_B")
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    differ = 0
    for level, names in FILES.items():
        for name in names:
            a, b = first / level / name, second / level / name
            if not a.is_file() or not b.is_file():
                print(f"MISSING {level}/{name}")
                differ += 1
                continue
            same = file_digest(a) == file_digest(b)
            print(f"{'EQUAL' if same else 'DIFF '}   {level}/{name}")
            differ += 0 if same else 1
    print(f"compare_builds: {differ} of {sum(len(n) for n in FILES.values())} files differ or are missing")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
