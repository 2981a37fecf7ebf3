#!/usr/bin/env python3
import csv
import json
import sys
from pathlib import Path


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_rows: {path} is not a sign-off record (header {rows[:1]})")
    return rows[0], rows[1:]


def save(report, table, saved):
    name = json.loads(Path(report).read_text()).get("name")
    if not name:
        sys.exit(f"record_rows: {report} names no run")
    header, rows = read_rows(table)
    own = [row for row in rows if row[0] == name]
    if not own:
        sys.exit(f"record_rows: {table} holds no row of run {name}")
    with open(saved, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows([header] + own)
    print(f"record_rows: {len(own)} rows of {name} kept in {saved}")


def restore(table, saved_files):
    header, rows = read_rows(table)
    for saved in saved_files:
        _, own = read_rows(saved)
        names = {row[0] for row in own}
        if len(names) != 1:
            sys.exit(f"record_rows: {saved} holds {len(names)} runs, not one")

        # a run's rows replace its old ones where they stood
        name = names.pop()
        places = [index for index, row in enumerate(rows) if row[0] == name]
        at = places[0] if places else len(rows)
        rows = [row for row in rows if row[0] != name]
        rows[at:at] = own
        print(f"record_rows: {len(own)} rows of {name} restored from {saved}")
    with open(table, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows([header] + rows)


# The sign-off command writes its rows into the checkout's runs/signoff.csv.
# A build continued on a new checkout finds those runs done and does not run
# them again, so their rows come back from the copies in build/status.
USAGE = """usage: record_rows.py save REPORT CSV ROWS
       record_rows.py restore CSV ROWS..."""

if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "save":
        save(*sys.argv[2:])
    elif len(sys.argv) >= 3 and sys.argv[1] == "restore":
        restore(sys.argv[2], sys.argv[3:])
    else:
        sys.exit(USAGE)
