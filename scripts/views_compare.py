import argparse
import csv
import math
import re
import sys


def read(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[(row["copy"], row["pin"])] = row
    if not rows:
        raise ValueError(f"{path} holds no pin")
    return rows


def number(text):
    return math.inf if text == "inf" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    abstract = read(arguments.abstract)
    flat = read(arguments.flat)
    failures = []
    for key in sorted(set(abstract) ^ set(flat)):
        failures.append(f"{key[0]}/{key[1]} is timed on one side only")

    # per check: pins timed on both sides, the largest difference, and the pins beyond the tolerance
    print(f"{arguments.label}: {len(abstract)} boundary pins, slack on the views less flat slack (ps); better: pins"
          f" more than {arguments.tolerance} ps better on the views")
    print(f"{'check':6} {'timed':>6} {'untimed':>8} {'mean':>8} {'largest':>8} {'better':>6}  worst flat slack, views")
    for check in ("setup", "hold"):
        differences = []
        untimed = 0
        for key in sorted(set(abstract) & set(flat)):
            left = number(abstract[key][check])
            right = number(flat[key][check])
            if math.isinf(left) and math.isinf(right):
                untimed += 1
                continue
            if math.isinf(left) or math.isinf(right):
                failures.append(f"{check} at {key[0]}/{key[1]}: views {abstract[key][check]}, flat {flat[key][check]}")
                continue
            differences.append((left - right, key, left, right))
        if not differences:
            failures.append(f"no pin has a {check} slack on both sides")
            continue
        # A view that reads worse than flat is safe at the top; one that reads better hides misses.
        over = [entry for entry in differences if entry[0] > arguments.tolerance]
        largest = max(differences, key=lambda entry: abs(entry[0]))
        mean = sum(entry[0] for entry in differences) / len(differences)
        worst_flat = min(differences, key=lambda entry: entry[3])
        print(f"{check:6} {len(differences):6d} {untimed:8d} {mean:8.2f} {largest[0]:8.2f} {len(over):6d}  "
              f"{worst_flat[3]:.2f}, {worst_flat[2]:.2f} at {worst_flat[1][0]}/{worst_flat[1][1]}")
        for difference, key, left, right in sorted(over, key=lambda entry: -entry[0])[:10]:
            failures.append(f"{check} at {key[0]}/{key[1]}: views {left:.2f}, flat {right:.2f}, {difference:.2f} better")
        if len(over) > 10:
            failures.append(f"{check}: {len(over)} pins read more than {arguments.tolerance} ps better on the views in all")
    # by port, the spread of the difference
    print(f"{'port':18} {'check':6} {'pins':>5} {'least':>8} {'median':>8} {'most':>8}")
    for port in sorted({re.sub(r"\[\d+\]$", "", key[1]) for key in abstract}):
        for check in ("setup", "hold"):
            values = sorted(number(abstract[key][check]) - number(flat[key][check])
                            for key in set(abstract) & set(flat)
                            if re.sub(r"\[\d+\]$", "", key[1]) == port
                            and "inf" not in (abstract[key][check], flat[key][check]))
            if values:
                print(f"{port:18} {check:6} {len(values):5d} {values[0]:8.2f} {values[len(values) // 2]:8.2f} {values[-1]:8.2f}")
    for failure in failures:
        print(f"VIEWS TIMING FAIL: {arguments.label}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VIEWS TIMING FAIL: the comparison stopped: {error!r}")
        sys.exit(1)
