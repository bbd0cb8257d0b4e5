#!/usr/bin/env python3
"""Static drop map from a sign-off voltage table"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage in V (0 for a ground net)")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    args = parser.parse_args()

    # Keep the worst drop in each bin
    worst = {}
    rows = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(args.supply - float(row["Voltage"])) * 1000
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            rows += 1
    if rows == 0:
        sys.exit(f"ir_map: no rows in {args.voltages}")

    # Print north at the top, one column per bin, drop in mV
    columns = max(key[0] for key in worst) + 1
    lines = max(key[1] for key in worst) + 1
    print(f"worst drop in mV per {args.bin:g} um bin, {rows} pins, north at the top")
    for line in reversed(range(lines)):
        cells = [f"{worst[(column, line)]:3.0f}" if (column, line) in worst else "  ." for column in range(columns)]
        print(f"{line * args.bin:5.0f} " + "".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
