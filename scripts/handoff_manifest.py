#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: each file with its checksum, layout run and commit."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

KINDS = {".gds": "layout", ".lef": "abstract", ".lib": "timing", ".v": "netlist", ".spef": "parasitics",
         ".sdc": "constraints"}
COLUMNS = ["file", "level", "view", "bytes", "sha256", "run", "run_date", "commit", "read_back"]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# HEAD, with -dirty where a tracked file differs from it
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git could not name the commit: {error}")
    return head + ("-dirty" if changes.strip() else "")


def view_name(path):
    kind = KINDS.get(path.suffix)
    if kind is None:
        raise ManifestError(f"{path}: no known view has this suffix")
    match = re.match(r"^[a-z0-9]+_([a-z]+)$", path.stem)
    return f"{kind} {match.group(1)}" if match else kind


# Each report of the read-back must have passed, and each view must be named in one.
def read_back(folder, files):
    reports = sorted(Path(folder).glob("*.txt"))
    if not reports:
        raise ManifestError(f"{folder}: no read-back reports")
    texts = {}
    for report in reports:
        lines = report.read_text().splitlines()
        if not lines or not re.match(r"^(READ|GDS) PASS ", lines[-1]):
            raise ManifestError(f"{report}: the read-back did not pass ({lines[-1] if lines else 'empty'})")
        texts[report.name] = "\n".join(lines)
    found = {}
    for path in files:
        names = [name for name, text in texts.items() if re.search(rf"(^|[\s/]){re.escape(path.name)}(\s|:|$)", text, re.M)]
        if not names:
            raise ManifestError(f"{path}: no read-back report names this view")
        found[path] = " ".join(names)
    return found, len(reports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--database", action="append", required=True, metavar="LEVEL=ODB",
                        help="final database of each level, whose views are in DIR/LEVEL")
    parser.add_argument("--readback", required=True, help="folder of the read-back reports")
    parser.add_argument("--out", required=True, help="manifest to write (CSV)")
    parser.add_argument("--sums", required=True, help="checksum list to write, as sha256sum writes it")
    parser.add_argument("files", nargs="+", help="views, relative to DIR")
    args = parser.parse_args()

    try:
        folder = Path(args.dir)
        runs = {}
        for entry in args.database:
            level, _, database = entry.partition("=")
            database = Path(database)
            if not database.is_file():
                raise ManifestError(f"{database}: no database of {level}")
            runs[level] = (database, f"{database.name} {sha256(database)[:12]}", modified(database))
        files = [folder / name for name in args.files]
        for path in files:
            if not path.is_file() or path.stat().st_size == 0:
                raise ManifestError(f"{path} is missing or empty")
            level = path.relative_to(folder).parts[0]
            if level not in runs:
                raise ManifestError(f"{path}: no database given for the level {level}")
            # A view older than its database was made by an earlier run.
            if path.stat().st_mtime < runs[level][0].stat().st_mtime:
                raise ManifestError(f"{path} is older than {runs[level][0]}, so an earlier run made it")
        reports, count = read_back(args.readback, files)
        head = commit()

        rows = []
        for path in files:
            level = path.relative_to(folder).parts[0]
            rows.append({"file": path.relative_to(folder).as_posix(), "level": level, "view": view_name(path),
                         "bytes": path.stat().st_size, "sha256": sha256(path), "run": runs[level][1],
                         "run_date": runs[level][2], "commit": head, "read_back": reports[path]})
    except ManifestError as error:
        print(f"FAIL {error}")
        print("MANIFEST FAIL")
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    with open(args.sums, "w") as handle:
        for row in rows:
            handle.write(f"{row['sha256']}  {row['file']}\n")
    for level, (database, run, date) in runs.items():
        print(f"{level}: run {run} of {date}")
    print(f"commit {head}, {count} read-back reports passed")
    print(f"MANIFEST PASS: {len(rows)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
