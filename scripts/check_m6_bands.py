#!/usr/bin/env python3
"""Top wires on M6 over the partitions, inside and outside the partition's reserved M6 bands.

The partition keeps six M6 bands free for the top's buses (flow/dgb_channel/floorplan.tcl): each band is
the middle third of one sixth of the partition's height, widened to the M6 track edges around it. A top
wire on M6 anywhere else over a partition stands on a track that only the frozen partition left free, and
a later change of the partition can short it (runs/top_late_eco_01.rst).

Reads the top's DEF (sign-off's layout/final.def) and the partition's LEF, and counts the regular-net M6
segments and the vias that land on M6 over each placed partition. Fails if any lies outside the bands.

Usage: check_m6_bands.py TOP.def PARTITION.lef [--macro dgb_channel]
"""
import argparse
import math
import re
import sys

# M6 tracks of the partition, in database units (flow/dgb_channel/floorplan.tcl)
TRACK_PITCH = 64
TRACK_OFFSET = 16
BANDS = 6


def macro_size(lef_path, macro):
    """Width and height in microns of MACRO in the LEF."""
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise SystemExit(f"check_m6_bands: no SIZE for macro {macro} in {lef_path}")


def bands(height_dbu):
    """Reserved M6 bands as (low, high) in the partition's own database units."""
    period = height_dbu / BANDS
    result = []
    for band in range(BANDS):
        low = band * period + period / 3.0
        high = band * period + 2.0 * period / 3.0
        first = math.floor((low - TRACK_OFFSET) / TRACK_PITCH)
        last = math.ceil((high - TRACK_OFFSET) / TRACK_PITCH)
        result.append((TRACK_OFFSET + first * TRACK_PITCH - TRACK_PITCH / 2,
                       TRACK_OFFSET + last * TRACK_PITCH + TRACK_PITCH / 2))
    return result


POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("--macro", default="dgb_channel")
    args = parser.parse_args()

    width_um, height_um = macro_size(args.lef_path, args.macro)
    units = None
    instances = {}
    segments_in = segments_out = vias_in = vias_out = 0
    nets_out = set()
    examples = []
    section = None
    net = None
    with open(args.def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == args.macro:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
                if not match:
                    raise SystemExit(f"check_m6_bands: unplaced {words[1]}")
                instances[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS" and words[0] == "-":
                net = words[1]
            elif section == "NETS" and words[0] in ("+", "NEW") and len(words) > 2:
                layer = words[2] if words[1] == "ROUTED" else words[1]
                points = POINT.findall(line)
                via = words[-1] if words[-1] != ";" else words[-2]
                shape = None
                if layer == "M6" and len(points) == 2 and "RECT" not in words:
                    x1, y1 = int(points[0][0]), int(points[0][1])
                    x2 = x1 if points[1][0] == "*" else int(points[1][0])
                    y2 = y1 if points[1][1] == "*" else int(points[1][1])
                    shape = ("segment", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif len(points) == 1 and re.match(r"VIA(56|67)", via):
                    x1, y1 = int(points[0][0]), int(points[0][1])
                    shape = ("via", x1, y1, x1, y1)
                if shape is None:
                    continue
                kind, lx, ly, ux, uy = shape
                for name, (ix, iy, orient) in instances.items():
                    inst_w = width_um * units
                    inst_h = height_um * units
                    if orient in ("E", "W", "FE", "FW"):
                        raise SystemExit(f"check_m6_bands: {name} is turned ({orient})")
                    if ux < ix or lx > ix + inst_w or uy < iy or ly > iy + inst_h:
                        continue
                    low, high = ly - iy, uy - iy
                    if orient in ("S", "FS"):
                        low, high = inst_h - high, inst_h - low
                    inside = any(low >= band_low and high <= band_high for band_low, band_high in bands(inst_h))
                    if inside:
                        if kind == "segment":
                            segments_in += 1
                        else:
                            vias_in += 1
                    else:
                        if kind == "segment":
                            segments_out += 1
                        else:
                            vias_out += 1
                        nets_out.add(net)
                        if len(examples) < 5:
                            examples.append(f"{net} over {name} at y {ly / units:.3f} um "
                                            f"({low / units:.3f} um in the partition)")
    if units is None or section == "NETS":
        raise SystemExit(f"check_m6_bands: {args.def_path} is not a complete DEF")
    if not instances:
        raise SystemExit(f"check_m6_bands: no instance of {args.macro} in {args.def_path}")
    print(f"M6BANDS {len(instances)} partitions, height {height_um} um; top M6 over them: "
          f"{segments_in} segments and {vias_in} vias in the bands, "
          f"{segments_out} segments and {vias_out} vias outside on {len(nets_out)} nets")
    for example in examples:
        print(f"M6BANDS outside: {example}")
    if segments_out or vias_out:
        print("M6BANDS: FAIL")
        return 1
    print("M6BANDS: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
