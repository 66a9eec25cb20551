#!/usr/bin/env python3
"""Compares two builds of one level stage by stage, for the repeatability study.

Each stage's database is written out as DEF and Verilog by OpenROAD, and the
two builds' files are compared. The first stage that differs is named, and for
each differing stage the count of instances whose master, placement or
orientation differs, and of nets whose routing differs, is printed.

    python3 tests/repeat/compare_builds.py BUILD_A/cme_channel BUILD_B/cme_channel
    python3 tests/repeat/compare_builds.py --through place.odb BUILD_A/cme_top BUILD_B/cme_top

--through ends the comparison at the given stage, for builds that stopped
there. SPEF and GDS files count as the same when they differ only in the
time that their writer put in. The verdict line is REPEAT SAME or REPEAT DIFFERS (first stage); a
stage up to the last one asked for that is missing in either build fails the
run (REPEAT FAIL). The status is 0 only with REPEAT SAME.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["synth.v", "floorplan.odb", "scan.odb", "pdn.odb", "place_legal.odb", "place.odb", "cts.odb",
          "shift_hold.odb", "route.odb", "eco.odb", "final.odb", "final.spef", "final.gds"]
HERE = Path(__file__).resolve().parent


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def content_digest(path):
    """Digest of a SPEF or GDS file without the time that the writer put in."""
    data = Path(path).read_bytes()
    if path.suffix == ".spef":
        return hashlib.sha256(re.sub(rb'\*DATE "[^"]*"', b"", data, count=1)).hexdigest()
    # GDS records: 2 bytes of length, 1 of type, 1 of data type. BGNLIB (1)
    # and BGNSTR (5) carry the write time.
    out = hashlib.sha256()
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: GDS record at byte {at} is cut off")
        record = data[at:at + length]
        out.update(record[:4] if record[2] in (1, 5) else record)
        at += length
    if data[at:].strip(b"\0"):
        raise ValueError(f"{path}: bytes after the last GDS record")
    return out.hexdigest()


def dump(odb, out):
    env = dict(os.environ, ODB=str(odb), OUT=str(out))
    subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "dump_odb.tcl")], env=env,
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def def_sections(path):
    """Components and nets of a DEF, keyed by name."""
    components, nets = {}, {}
    section = None
    current = None
    text = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = components
            continue
        if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
            section = nets if stripped.startswith("NETS ") else None
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        if stripped.startswith("- "):
            current = stripped.split()[1]
            section[current] = [stripped]
        elif current is not None:
            section[current].append(stripped)
    return ({k: " ".join(v) for k, v in components.items()}, {k: " ".join(v) for k, v in nets.items()})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--through", choices=STAGES, default=STAGES[-1])
    parser.add_argument("a", type=Path)
    parser.add_argument("b", type=Path)
    args = parser.parse_args()
    a, b = args.a, args.b
    stages = STAGES[:STAGES.index(args.through) + 1]
    first = None
    with tempfile.TemporaryDirectory() as work:
        for stage in stages:
            pa, pb = a / stage, b / stage
            if not pa.is_file() or not pb.is_file():
                print(f"REPEAT FAIL {stage} is missing in {pa if not pa.is_file() else pb}")
                return 1
            if stage.endswith((".spef", ".gds")):
                if digest(pa) == digest(pb):
                    print(f"{stage:16s} same, byte for byte")
                    continue
                same = content_digest(pa) == content_digest(pb)
                print(f"{stage:16s} {'same but for the write time' if same else 'differs'}")
                if not same and first is None:
                    first = stage
                continue
            if stage.endswith(".v"):
                same = digest(pa) == digest(pb)
                print(f"{stage:16s} {'same' if same else 'differs'}")
                if not same and first is None:
                    first = stage
                continue
            if digest(pa) == digest(pb):
                print(f"{stage:16s} same, byte for byte")
                continue
            name = stage[:-4]
            dump(pa, Path(work) / f"a_{name}")
            dump(pb, Path(work) / f"b_{name}")
            def_same = digest(Path(work) / f"a_{name}.def") == digest(Path(work) / f"b_{name}.def")
            v_same = digest(Path(work) / f"a_{name}.v") == digest(Path(work) / f"b_{name}.v")
            if def_same and v_same:
                print(f"{stage:16s} same")
                continue
            if first is None:
                first = stage
            ca, na = def_sections(Path(work) / f"a_{name}.def")
            cb, nb = def_sections(Path(work) / f"b_{name}.def")
            only = len(set(ca) ^ set(cb))
            moved = sum(1 for k in set(ca) & set(cb) if ca[k] != cb[k])
            net_only = len(set(na) ^ set(nb))
            rerouted = sum(1 for k in set(na) & set(nb) if na[k] != nb[k])
            print(f"{stage:16s} differs: instances {len(ca)} and {len(cb)}, {only} in one build only, "
                  f"{moved} with another master or place; nets {len(na)} and {len(nb)}, {net_only} in one "
                  f"build only, {rerouted} connected or routed otherwise; netlist {'same' if v_same else 'differs'}")
            for instance in sorted(k for k in set(ca) & set(cb) if ca[k] != cb[k])[:10]:
                print(f"  {ca[instance]}\n  {cb[instance]}")
    if first is None:
        print("REPEAT SAME")
        return 0
    print(f"REPEAT DIFFERS first at {first}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
