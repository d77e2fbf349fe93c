"""List of the spare cells that a metal-only change uses."""

import re

SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)")


def spare_kind(name):
    """Kind of a spare cell by its name (tie for the cluster's ties), or None."""
    match = SPARE_NAME.fullmatch(name)
    return match.group(2) if match else None


def read_used_spares(path):
    """Read 'instance function' lines, with '#' comments, into a dict.

    Returns the spares in file order and the problems found in the file.
    """
    listed = {}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return listed, [f"cannot read the list of used spares {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split(None, 1)
        if not words:
            continue
        name = words[0]
        if len(words) < 2:
            problems.append(f"{path}:{number}: {name} gives no function")
        elif name in listed:
            problems.append(f"{path}:{number}: {name} is listed twice")
        else:
            listed[name] = words[1].strip()
    if not listed and not problems:
        problems.append(f"the list of used spares {path} names no spare")
    return listed, problems
