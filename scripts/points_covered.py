# Sign-off's open points against the proved registers
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"undecided registers (\S+)")
TWO_INDICES = re.compile(r"(.*)\[(\d+)\]\[(\d+)\]")


def read_proved(paths):
    """Proved register names, with each bit of an array also under its flat index."""
    names = set()
    for path in paths:
        try:
            listed = open(path).read().split()
        except OSError as error:
            raise SystemExit(f"points_covered: FAIL cannot read {path}: {error.strerror}")
        if not listed:
            raise SystemExit(f"points_covered: FAIL {path} lists no register")
        print(f"points_covered: {len(listed)} proved registers in {path}", flush=True)
        names.update(name.split("$", 1)[0] for name in listed)

    # Name array bits also by their flat index, element 0 in the top bits
    # Sign-off flattens an array of vectors that is written whole, as current_sum_q[40] for current_sum_q[2][10].
    arrays = defaultdict(set)
    for name in names:
        match = TWO_INDICES.fullmatch(name)
        if match:
            arrays[match.group(1)].add((int(match.group(2)), int(match.group(3))))
    flat = set()
    for base, bits in arrays.items():
        elements = 1 + max(element for element, _ in bits)
        width = 1 + max(bit for _, bit in bits)
        # Flatten only complete arrays, since a missing element or bit would shift every index
        if len(bits) == elements * width:
            flat.update(f"{base}[{(elements - 1 - element) * width + bit}]" for element, bit in bits)
    return names | flat


def read_points(path):
    """Register names of sign-off's open points."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"points_covered: FAIL cannot read {path}: {error.strerror}")
    points = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = POINT.fullmatch(line.strip())
        if not match:
            raise SystemExit(f"points_covered: FAIL line {number} of {path} is not an undecided register: {line}")
        points.append(match.group(1))
    if not points:
        raise SystemExit(f"points_covered: FAIL {path} lists no point")
    return points


def main():
    parser = argparse.ArgumentParser(description="Count sign-off's open points that fall inside proved registers")
    parser.add_argument("points", help="sign-off's list of open compare points")
    parser.add_argument("--proved", required=True, action="append", help="a passed proof's list of registers")
    parser.add_argument("--netlist", help="the proved netlist, which the point list may not be older than")
    args = parser.parse_args()

    # Refuse a point list left from an earlier layout
    if args.netlist:
        try:
            stale = os.path.getmtime(args.points) < os.path.getmtime(args.netlist)
        except OSError as error:
            raise SystemExit(f"points_covered: FAIL cannot read {error.filename}: {error.strerror}")
        if stale:
            raise SystemExit(f"points_covered: FAIL {args.points} is older than {args.netlist}")

    # Read both lists
    proved = read_proved(args.proved)
    points = sorted(set(read_points(args.points)))
    print(f"points_covered: {len(points)} open points in {args.points}", flush=True)

    # Sort the points into covered and not
    covered = [point for point in points if point in proved]
    missed = [point for point in points if point not in proved]
    by_register = Counter(re.sub(r"(\[\d+\])+$", "", point) for point in covered)
    for register, count in sorted(by_register.items()):
        print(f"points_covered: {count:4d}  {register}")
    print(f"points_covered: {len(covered)} of {len(points)} points fall inside the proved registers")
    for point in missed:
        print(f"points_covered: not proved {point}")
    if missed:
        print(f"points_covered: FAIL {len(missed)} of {len(points)} points are not proved")
        sys.exit(1)
    print(f"points_covered: PASS, {len(covered)} of {len(points)} points proved")


if __name__ == "__main__":
    main()
