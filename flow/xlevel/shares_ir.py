"""Static IR drop of the levels added, per rail, against the sum of their shares."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V$")


class InputError(Exception):
    pass


def read_share(limits_file):
    if not limits_file.is_file():
        raise InputError(f"missing {limits_file}")
    with limits_file.open("rb") as stream:
        limits = tomllib.load(stream)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"{limits_file} has no [limits] ir_drop_pct")
    return float(share)


def read_supply(log_file):
    if not log_file.is_file():
        raise InputError(f"missing {log_file}")
    found = [SUPPLY_LINE.match(line.rstrip("\n")) for line in log_file.open()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise InputError(f"{log_file} gives {len(found)} supply voltages, not one")
    try:
        return float(found[0].group(1))
    except ValueError:
        raise InputError(f"{log_file}: unparsed supply voltage {found[0].group(1)}")


def worst_drop(voltage_file, nominal):
    """Largest distance from the rail's own voltage, and the pin that has it."""
    if not voltage_file.is_file():
        raise InputError(f"missing {voltage_file}")
    worst = None
    with voltage_file.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{voltage_file}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError
                drop = abs(float(row[5]) - nominal)
            except ValueError:
                raise InputError(f"{voltage_file}: unparsed line {number}: {','.join(row)}")
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]}")
    if worst is None:
        raise InputError(f"{voltage_file} has no pins")
    return worst


def read_level(name, run_folder, limits_file):
    """Worst drop of each rail of one level's sign-off run, in % of the supply."""
    report_file = run_folder / "report.json"
    if not report_file.is_file():
        raise InputError(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    if "ir" not in report.get("checks", {}):
        raise InputError(f"{report_file}: the ir check did not run")

    rails = sorted(path.name[: -len(".voltage.csv")] for path in (run_folder / "ir").glob("*.voltage.csv"))
    if not rails:
        raise InputError(f"no voltages in {run_folder / 'ir'}")
    nominal = {rail: read_supply(run_folder / "ir" / f"{rail}.log") for rail in rails}
    supply = max(nominal.values())
    if supply <= 0:
        raise InputError(f"{run_folder / 'ir'} has no rail above 0 V")

    drops = {}
    for rail in rails:
        drop, pin = worst_drop(run_folder / "ir" / f"{rail}.voltage.csv", nominal[rail])
        drops[rail] = 100.0 * drop / supply
        print(f"shares: {name} {rail} {1000 * drop:.2f} mV ({drops[rail]:.3f}%) at {pin}")
    return read_share(limits_file), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "RUN_FOLDER", "LIMITS"), help="a level's sign-off run and limits file")
    args = parser.parse_args()

    try:
        levels = {name: read_level(name, Path(folder), Path(limits)) for name, folder, limits in args.level}
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"shares: {error}")
        return 1

    rails = sorted(set().union(*(drops.keys() for _, drops in levels.values())))
    names = "+".join(levels)

    # A partition's grid hangs on the top's, so their drops add. Each level's
    # share is ir_drop_pct in its limits file, and the shares add up to the
    # specification's limit for the block.
    limit = sum(share for share, _ in levels.values())
    failed = 0
    for rail in rails:
        missing = [name for name, (_, drops) in levels.items() if rail not in drops]
        if missing:
            print(f"shares: {rail} has no voltages in {' '.join(missing)}")
            return 1
        total = sum(drops[rail] for _, drops in levels.values())
        verdict = "pass" if total <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{'ir_drop_pct/' + rail:<22} {names:<12} {total:8.2f}  {'at most ' + format(limit, 'g'):<14} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
