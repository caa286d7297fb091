import sys


def fail_with(check):
    def fail(message):
        print(f"{check}: FAIL, {message}")
        sys.exit(1)
    return fail


def read_windows(path, fail):
    if not path.is_file():
        fail(f"no walk windows {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    windows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed line {line!r}")
        row = dict(zip(header, fields))
        try:
            windows[row["run"]] = {name: float(value) if "." in value else int(value)
                                   for name, value in row.items() if name != "run"}
        except (KeyError, ValueError):
            fail(f"{path}: unparsed line {line!r}")
    return windows


def rst_table(title, header, rows):
    rows = [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [title, "-" * len(title), "", rule, line(header), rule, *(line(row) for row in rows), rule, ""]
