#!/usr/bin/env python3
"""Mode constraints for a timing model."""

import argparse
import re
import sys


class ConstraintError(Exception):
    pass


def commands(path):
    """Yield each command of a file with its continuation lines joined."""
    pending = ""
    with open(path) as stream:
        for line in stream:
            pending += line
            if pending.rstrip("\n").endswith("\\"):
                continue
            yield pending
            pending = ""
    if pending:
        raise ConstraintError(f"{path} ends inside a continued line")


def expand(path, dropped, seen):
    """Return a file's commands with every sourced file inlined and the driving cells left out."""
    if path in seen:
        raise ConstraintError(f"{path} sources itself")
    text = []
    for command in commands(path):
        words = command.split()
        if words and words[0] == "source":
            if len(words) != 2:
                raise ConstraintError(f"{path}: cannot read {command.strip()}")
            text.append(f"# Inlined from {words[1]}\n")
            text.extend(expand(words[1], dropped, seen | {path}))
        elif words and words[0] == "set_driving_cell":
            dropped.append(f"{path}: {' '.join(words)}")
        else:
            text.append(command)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("constraints", help="the mode's constraints, read from the checkout's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    dropped = []
    try:
        text = expand(arguments.constraints, dropped, set())
        if not dropped:
            raise ConstraintError("no set_driving_cell to leave out")
        if any(re.search(r"\bset_driving_cell\b", line) and not line.lstrip().startswith("#") for line in text):
            raise ConstraintError("a set_driving_cell remains")
    except (ConstraintError, OSError) as error:
        print(f"constraints: FAIL {arguments.constraints}: {error}")
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(f"# Written by scripts/model_constraints.py from {arguments.constraints} without the board's driving cell\n")
        stream.writelines(text)
    for line in dropped:
        print(f"constraints: left out {line}")
    print(f"constraints: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
