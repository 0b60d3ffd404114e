"""Tables of the clock measurements"""

import sys


class Unreadable(Exception):
    pass


def read_table(path, columns):
    """Rows of a tab-separated table whose header must be exactly columns."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise Unreadable(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise Unreadable(f"{path}: {column} of {row.get('pin', row.get('destination', '?'))} is {row[column]!r}")


def finish(name, failures):
    """Print the verdict and exit with it."""
    for failure in failures:
        print(f"{name}: FAIL {failure}")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)
