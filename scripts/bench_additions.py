#!/usr/bin/env python3
"""Check that bench files only gained lines against a base commit.

Every line of each file as it stood at the base commit must still be there, in the same order,
so that the text at the base is a subsequence of the text now. A removed or changed line fails,
and so does a missing git, commit, file or path at the base.

Seen to fail, each with exit 1 (make check-bench-additions-tests):
- a copy of tb/weymouth_tb.sv with one existing line edited
- a copy of tb/region_tb.sv with one existing line removed
- a base commit that the repository does not hold
- a path that the base commit does not hold
- a git command that does not exist
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def base_text(git, repo, commit, path):
    try:
        done = subprocess.run([git, "-C", str(repo), "show", f"{commit}:{path}"], capture_output=True)
    except OSError as error:
        raise CheckError(f"git did not run: {error}")
    if done.returncode != 0:
        message = done.stderr.decode(errors="replace").strip().splitlines()
        raise CheckError(f"no {path} at {commit}: {message[-1] if message else 'git show failed'}")
    return done.stdout.decode().splitlines(keepends=True)


def first_lost_line(old, new):
    """Index of the first base line that the new text no longer holds in order, or None."""
    at = 0
    for index, line in enumerate(old):
        while at < len(new) and new[at] != line:
            at += 1
        if at == len(new):
            return index
        at += 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", nargs="+", help="files, relative to the repository")
    parser.add_argument("--base", required=True, help="commit whose text must survive")
    parser.add_argument("--repo", default=".", help="the repository")
    parser.add_argument("--text", action="append", default=[], metavar="PATH=FILE",
                        help="read PATH's present text from FILE")
    parser.add_argument("--git", default="git")
    args = parser.parse_args()

    status = 0
    try:
        if shutil.which(args.git) is None:
            raise CheckError(f"no {args.git}")
        repo = Path(args.repo).resolve()
        replaced = {}
        for entry in args.text:
            path, sep, file = entry.partition("=")
            if not sep or path not in args.paths:
                raise CheckError(f"--text {entry} names no checked path")
            replaced[path] = Path(file)
        for path in args.paths:
            old = base_text(args.git, repo, args.base, path)
            current = replaced.get(path, repo / path)
            if not current.is_file():
                raise CheckError(f"no file {current}")
            new = current.read_text().splitlines(keepends=True)
            lost = first_lost_line(old, new)
            if lost is None:
                print(f"PASS {path}: the {len(old)} lines of {args.base} stand, {len(new) - len(old)} added")
            else:
                print(f"FAIL {path}: line {lost + 1} of {args.base} was removed or changed: {old[lost].rstrip()}")
                status = 1
    except CheckError as error:
        print(f"FAIL {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
