"""Net-by-net comparison of two SPEF files of the same layout.

Prints each file's total capacitance over the nets that both hold, the
spread of the per-net ratio (first over second), and, for the nets named
with --nets, each net's capacitance in both files. Capacitances are read
through each file's C_UNIT, so a scaled corner file reads scaled.

Usage: python3 scripts/spef_compare.py FIRST.spef SECOND.spef [--nets NET ...]
"""
import argparse
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15}


def net_totals(path):
    names, totals, scale, in_map = {}, {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, value = line.split()
                if scale is None:
                    sys.exit(f"spef compare: {path} has no C_UNIT before its first net")
                totals[names.get(key, key).replace("\\", "")] = float(value) * scale
    if not totals:
        sys.exit(f"spef compare: {path} holds no net")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()
    first, second = net_totals(args.first), net_totals(args.second)
    common = sorted(set(first) & set(second))
    if not common:
        sys.exit("spef compare: the files share no net")
    total_first = sum(first[n] for n in common) * 1e12
    total_second = sum(second[n] for n in common) * 1e12
    print(f"spef compare: {len(first)} and {len(second)} nets, {len(common)} in both")
    print(f"total capacitance: {total_first:.3f} pF and {total_second:.3f} pF, ratio {total_first / total_second:.4f}")
    ratios = sorted(first[n] / second[n] for n in common if second[n] > 2e-15)
    marks = [0.01, 0.1, 0.5, 0.9, 0.99]
    print("per-net ratio over nets above 2 fF, at " + ", ".join(f"{m:.0%}" for m in marks) + ": "
          + ", ".join(f"{ratios[int(m * (len(ratios) - 1))]:.4f}" for m in marks))
    if args.nets:
        missing = [n for n in args.nets if n not in first or n not in second]
        if missing:
            sys.exit(f"spef compare: not in both files: {', '.join(missing)}")
        print("net\tfirst_fF\tsecond_fF\tdifference_fF")
        sum_first = sum_second = 0.0
        for net in args.nets:
            a, b = first[net] * 1e15, second[net] * 1e15
            sum_first, sum_second = sum_first + a, sum_second + b
            print(f"{net}\t{a:.3f}\t{b:.3f}\t{a - b:+.3f}")
        print(f"sum\t{sum_first:.3f}\t{sum_second:.3f}\t{sum_first - sum_second:+.3f}")


if __name__ == "__main__":
    main()
