#!/usr/bin/env python3
"""Record of the kit's extra DRC rules, one row for each filled layout.

    extra_rules.py record CSV CONFIG REPORT_DIR   add or replace CONFIG's row from
                                                  the run's report.json and the md5
                                                  of the GDS that CONFIG names
    extra_rules.py check CSV CONFIG...            each CONFIG's GDS has the md5 of
                                                  its row, and its row passed

The extra rules take hours on these layouts, so they run once on each final
filled GDS (make extra-rules) and make signoff holds the GDS that it
rebuilds to the one that was judged. Every failure prints a line starting
with EXTRA RULES FAIL and exits 1.
"""

import csv
import hashlib
import json
import os
import sys
import tomllib

FIELDS = ["config", "gds", "md5", "drc", "items", "failed", "seconds"]


def fail(message):
    print(f"EXTRA RULES FAIL {message}")
    sys.exit(1)


def gds_of(config):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    gds = settings.get("files", {}).get("gds")
    if not gds:
        fail(f"{config} names no files.gds")
    if settings.get("decks", {}).get("extra_rules", True) is not True:
        fail(f"{config} turns the extra rules off")
    return gds


def md5_of(path):
    digest = hashlib.md5()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def read_rows(path):
    if not os.path.exists(path):
        return {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            fail(f"{path}: columns {reader.fieldnames}, not {FIELDS}")
        return {row["config"]: row for row in reader}


def write_rows(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        for name in sorted(rows):
            writer.writerow(rows[name])


def record(csv_path, config, report_dir):
    gds = gds_of(config)
    report_path = os.path.join(report_dir, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "status" not in drc or "items" not in drc:
        fail(f"{report_path} has no drc check with a status and items")
    notes = " ".join(drc.get("notes", []))
    if "extra rules were not run" in notes:
        fail(f"{report_path}: the extra rules were not run ({notes})")
    items = drc["items"]
    failed = [item["name"] for item in items if item.get("status") != "pass"]
    rows = read_rows(csv_path)
    rows[config] = {
        "config": config,
        "gds": gds,
        "md5": md5_of(gds),
        "drc": drc["status"],
        "items": len(items),
        "failed": " ".join(failed),
        "seconds": round(float(drc.get("seconds", 0.0))),
    }
    write_rows(csv_path, rows)
    row = rows[config]
    print(f"extra_rules: {config}: drc {row['drc']}, {row['items']} items, failed [{row['failed']}], "
          f"{row['seconds']} s, {gds} md5 {row['md5']}")
    if drc["status"] != "pass":
        fail(f"{config}: drc {drc['status']}: {row['failed']}")


def check(csv_path, configs):
    rows = read_rows(csv_path)
    if not rows:
        fail(f"{csv_path} holds no row")
    for config in configs:
        if config not in rows:
            fail(f"{csv_path} has no row for {config}")
        row = rows[config]
        gds = gds_of(config)
        if row["gds"] != gds:
            fail(f"{config}: its row judged {row['gds']}, the configuration names {gds}")
        if row["drc"] != "pass":
            fail(f"{config}: the extra rules gave drc {row['drc']} ({row['failed']})")
        md5 = md5_of(gds)
        if md5 != row["md5"]:
            fail(f"{config}: {gds} has md5 {md5}, the extra rules judged {row['md5']}")
        print(f"extra_rules: {config}: {gds} md5 {md5}, as judged (drc pass, {row['items']} items)")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "record":
        record(*arguments[1:])
    elif len(arguments) >= 3 and arguments[0] == "check":
        check(arguments[1], arguments[2:])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
