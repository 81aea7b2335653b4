#!/usr/bin/env python3
# Idle and gaps power table

import argparse
import re
import shlex
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

RUNS = ("idle", "gaps", "workload")
OPTIONAL_RUNS = ("masked",)
TILES = tuple(f"u_tile{index}" for index in range(4))

# Summary lines in the order flow/top/idle_power.tcl writes them: field, label, value
MILLIWATTS = r"(\d+\.\d{3}) mW"
SUMMARY = (
    ("total", r"  total", MILLIWATTS),
    ("tiles", r"  tiles, each with its clock tree", MILLIWATTS),
    *((tile, rf"    {tile}", MILLIWATTS) for tile in TILES),
    ("SRAMs", r"  SRAMs \(\d+\)", MILLIWATTS),
    ("top cells", r"  top cells, clock tree aside", MILLIWATTS),
    ("clock tree", r"  clock tree, top and tiles", MILLIWATTS),
    ("top clock tree", r"    top", MILLIWATTS),
    ("annotated pins", r"  pins with simulated activity", r"(\d+) of (\d+)"),
    ("activity sources", r"  pins by activity source", r"[a-z]+ \d+( [a-z]+ \d+)*"),
)

# Rounding of four summed fields at 0.001 mW stays well inside this
SUM_TOLERANCE = Decimal("0.005")

# Left-overs of a template, and a figure run into letters (13.98ILES)
TEMPLATE_MARKERS = re.compile(
    r"\{\{|\}\}|\{[A-Za-z_]\w*\}|\$\{?[A-Za-z_]|@[A-Za-z_]\w*@|%\(\w+\)|%[sdf]\b|<[A-Z_]{2,}>")
GLUED_NUMBER = re.compile(r"(?<![\w.])\d+(\.\d+)?[A-Za-z_]")
FIGURE_CELL = re.compile(r"\d+\.\d\d( \(sign-off \d+\.\d\d\))?")


class TableError(Exception):
    pass


def say(message):
    print(f"idle_table: {message}", file=sys.stderr, flush=True)


def label_of(line):
    for field, label, _ in SUMMARY:
        match = re.match(label + r"(?= )", line)
        if match:
            return field, match.end()
    return None, None


def read_summary(path):
    if not path.is_file():
        raise TableError(f"{path}: report missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"{path}: report cannot be read ({error})")
    if lines.count("summary") != 1:
        raise TableError(f"{path}: expected exactly one 'summary' line, found {lines.count('summary')}")
    start = lines.index("summary") + 1

    # Take the block up to its closing blank line
    block = []
    for line in lines[start:]:
        if not line.strip():
            break
        block.append(line)
    else:
        raise TableError(f"{path}: summary block has no closing blank line")

    # Match every line to the next field in turn
    values = {}
    for position, (field, label, value) in enumerate(SUMMARY):
        number = start + position + 1
        if position >= len(block):
            raise TableError(f"{path}: summary line missing for field {field!r}")
        line = block[position]
        found, end = label_of(line)
        if found is None:
            raise TableError(f"{path}:{number}: summary line not understood: {line.strip()!r}")
        if found != field:
            raise TableError(f"{path}:{number}: summary line missing for field {field!r} (found {found!r})")
        text = line[end:].strip()
        match = re.fullmatch(value, text)
        if match is None:
            raise TableError(f"{path}:{number}: field {field!r} cannot be parsed: {text!r}")
        values[field] = match
    if len(block) > len(SUMMARY):
        raise TableError(f"{path}:{start + len(SUMMARY) + 1}: summary line not understood: "
                         f"{block[len(SUMMARY)].strip()!r}")

    summary = {field: Decimal(values[field].group(1)) for field, _, value in SUMMARY if value == MILLIWATTS}
    annotated, pins = (int(values["annotated pins"].group(group)) for group in (1, 2))
    if annotated > pins:
        raise TableError(f"{path}: field 'annotated pins' counts {annotated} of {pins}")

    # Check the parts against their sums
    tiles = sum(summary[tile] for tile in TILES)
    if abs(tiles - summary["tiles"]) > SUM_TOLERANCE:
        raise TableError(f"{path}: field 'tiles' is not the sum of its four tiles ({tiles} mW)")
    parts = summary["tiles"] + summary["SRAMs"] + summary["top cells"] + summary["top clock tree"]
    if abs(parts - summary["total"]) > SUM_TOLERANCE:
        raise TableError(f"{path}: field 'total' is not the sum of tiles, SRAMs, top cells and top clock tree "
                         f"({parts} mW)")
    return summary


def report_paths(arguments):
    # Take one folder, or the reports by name
    # A folder of a build before the masked run has no power_masked.rpt, so that run is read only where it is.
    if len(arguments) == 1 and Path(arguments[0]).is_dir():
        folder = Path(arguments[0])
        paths = {run: folder / f"power_{run}.rpt" for run in RUNS}
        paths.update({run: folder / f"power_{run}.rpt" for run in OPTIONAL_RUNS
                      if (folder / f"power_{run}.rpt").exists()})
        return paths
    paths = {}
    for argument in arguments:
        match = re.fullmatch(r"power_(\w+)\.rpt", Path(argument).name)
        if match is None or match.group(1) not in RUNS + OPTIONAL_RUNS:
            raise TableError(f"{argument}: not a power_RUN.rpt report of the runs "
                             f"{', '.join(RUNS + OPTIONAL_RUNS)}")
        if match.group(1) in paths:
            raise TableError(f"{argument}: a second report of the {match.group(1)} run")
        paths[match.group(1)] = Path(argument)
    return paths


def read_column(arguments):
    paths = report_paths(arguments)
    column = {}
    for run, path in paths.items():
        say(f"reading {path}")
        column[run] = read_summary(path)
    for run in RUNS:
        if run not in column:
            raise TableError(f"report missing for the {run} run (power_{run}.rpt)")
    return column


# Round half up on the decimal text of the report, because a float prints 13.975 as 13.97 and the records
# round half up.
def figure(value):
    return str(value.quantize(Decimal("0.01"), rounding=ROUND_HALF_UP))


def signoff_figures(options, names):
    figures = {}
    for given in options.signoff_mw:
        name, separator, value = given.rpartition("=")
        if not separator:
            if len(names) != 1:
                raise TableError(f"--signoff-mw {given}: name the column (NAME=MW) when there are several")
            name = names[0]
        if name not in names:
            raise TableError(f"--signoff-mw {given}: no column {name!r}")
        if not re.fullmatch(r"\d+(\.\d+)?", value):
            raise TableError(f"--signoff-mw {given}: {value!r} is not a figure in mW")
        figures[name] = Decimal(value)
    return figures


ROWS = (
    ("all lanes configured and idle, total", "idle", "total"),
    ("of it the tiles, with their trees", "idle", "tiles"),
    ("of it the top's clock tree", "idle", "top clock tree"),
    ("the ``gaps`` run, whole", "gaps", "total"),
    ("the ``workload`` run, for comparison with sign-off", "workload", "total"),
    ("the ``masked`` run, the workload with one lane masked", "masked", "total"),
    ("of it the tiles, with their trees", "masked", "tiles"),
)


def table_rows(columns):
    # Keep the masked rows only when every column has the run
    runs = set(RUNS)
    for run in OPTIONAL_RUNS:
        missing = [name for name, column in columns.items() if run not in column]
        if missing:
            say(f"rows of the {run} run left out: no power_{run}.rpt in column(s) {', '.join(missing)}")
        else:
            runs.add(run)
    return [row for row in ROWS if row[1] in runs]


def build_table(columns, signoff):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Run (mW)"]
    lines += [f"     - ``{name}``" for name in columns]
    for label, run, field in table_rows(columns):
        lines.append(f"   * - {label}")
        for name, column in columns.items():
            cell = figure(column[run][field])
            if run == "workload" and name in signoff:
                cell += f" (sign-off {figure(signoff[name])})"
            lines.append(f"     - {cell}")
    return lines


def check_output(lines, names):
    # Look for template markers and glued figures
    # The column names are masked first, because a build name may end in a letter (release-1.1b), and the
    # command line in the first line is left out of the glued check for the same reason.
    for number, line in enumerate(lines, 1):
        marker = TEMPLATE_MARKERS.search(line)
        if marker:
            raise TableError(f"output line {number} keeps a template marker {marker.group(0)!r}: {line.strip()!r}")
        masked = line
        for name in names:
            masked = masked.replace(f"``{name}``", "``column``")
        if number > 1 and GLUED_NUMBER.search(masked):
            raise TableError(f"output line {number} has a figure run into letters: {line.strip()!r}")

    # Hold every cell below the header row to a plain figure
    rows = "\n".join(lines).split("\n   * - ")[2:]
    for row in rows:
        label, *cells = row.split("\n     - ")
        for cell in cells:
            if not FIGURE_CELL.fullmatch(cell):
                raise TableError(f"output row {label!r} has a cell that is not a figure: {cell!r}")


def main():
    parser = argparse.ArgumentParser(description="Write the idle and gaps power table of a run record.")
    parser.add_argument("reports", nargs="*", help="a power reports folder, or its power_RUN.rpt files")
    parser.add_argument("--name", default="build", help="column name of the reports given as arguments")
    parser.add_argument("--column", action="append", default=[], metavar="NAME=DIR",
                        help="a column from a power reports folder, repeated in the order of the columns")
    parser.add_argument("--signoff-mw", action="append", default=[], metavar="[NAME=]MW",
                        help="sign-off power of a column's workload run")
    options = parser.parse_args()

    try:
        sources = []
        if options.reports:
            sources.append((options.name, options.reports))
        for given in options.column:
            name, separator, folder = given.partition("=")
            if not separator or not name or not folder:
                raise TableError(f"--column {given}: expected NAME=DIR")
            if not Path(folder).is_dir():
                raise TableError(f"--column {given}: {folder} is not a folder")
            sources.append((name, [folder]))
        if not sources:
            raise TableError("no reports given (a folder, its reports, or --column NAME=DIR)")
        names = [name for name, _ in sources]
        if len(set(names)) != len(names) or any("`" in name for name in names):
            raise TableError(f"column names must differ and hold no backquote: {', '.join(names)}")

        columns = {}
        for name, arguments in sources:
            say(f"column {name}")
            columns[name] = read_column(arguments)
        signoff = signoff_figures(options, names)

        command = shlex.join(["python3", sys.argv[0], *sys.argv[1:]])
        lines = [f".. Generated by {command}", ""] + build_table(columns, signoff)
        check_output(lines, names)
    except TableError as error:
        say(f"FAIL {error}")
        return 1

    print("\n".join(lines))
    say(f"table written, {len(columns)} column(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
