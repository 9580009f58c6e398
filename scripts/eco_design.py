#!/usr/bin/env python3
"""Design descriptions of an ECO revision, written from the base's with the RTL and testbench
paths moved to the revision's patched copies and some of the base's testbench runs changed."""
import argparse
import json
import pathlib


def moved(path, folder):
    for tree in ("rtl/", "tb/"):
        if path.startswith(tree) and not path.startswith("rtl/models/"):
            return f"{folder}/{path}"
    return path


def read_changes(name):
    changes = []
    for number, line in enumerate(pathlib.Path(name).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        sides = [" ".join(side.split()) for side in line.split("=>")]
        if len(sides) != 2 or not all(sides):
            raise SystemExit(f"{name}:{number}: expected 'BASE RUN => REVISION RUN'")
        changes.append(tuple(sides))
    return changes


def kept(base, run):
    """A base run is kept by a revision run that holds every plusarg of it, or
    that chains its test (+then=NAME) with the same other plusargs."""
    base_args = base.split()
    run_args = run.split()
    if set(base_args) <= set(run_args):
        return True
    tests = [arg for arg in base_args if arg.startswith("+test=")]
    if len(tests) != 1:
        return False
    chained = tests[0].replace("+test=", "+then=", 1)
    others = {arg for arg in base_args if arg != tests[0]}
    run_others = {arg for arg in run_args if not arg.startswith(("+test=", "+then="))}
    return chained in run_args and others == run_others


def changed_runs(plusargs, changes, name):
    runs = list(plusargs)
    for base, revision in changes:
        if base not in runs:
            raise SystemExit(f"{name}: the base has no testbench run '{base}'")
        runs[runs.index(base)] = revision
    for base in plusargs:
        if not any(kept(base, run) for run in runs):
            raise SystemExit(f"{name}: the base's testbench run '{base}' is neither kept nor chained in a revision run")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the revision's folder under the build tree")
    parser.add_argument("--runs", help="a file of changed testbench runs, one 'BASE RUN => REVISION RUN' a line; "
                        "every base run stays, as it is or chained to another run")
    parser.add_argument("--out", required=True)
    parser.add_argument("designs", nargs="+")
    arguments = parser.parse_args()

    changes = read_changes(arguments.runs) if arguments.runs else []

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.designs:
        design = json.loads(pathlib.Path(name).read_text())
        design["files"] = [moved(path, arguments.folder) for path in design["files"]]
        bench = design.get("bench")
        if bench:
            bench["files"] = [moved(path, arguments.folder) for path in bench["files"]]
            bench["plusargs"] = changed_runs(bench["plusargs"], changes, name)
        (out / pathlib.Path(name).name).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
