#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL manifest: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def rows(paths, root=None):
    for path in paths:
        shown = os.path.relpath(path, root) if root else path
        yield f"{os.path.getsize(path):>12}  {digest(path)}  {shown}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--tools", required=True)
    parser.add_argument("--expect", nargs="+", required=True)
    parser.add_argument("--input", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Hold the folder to the list that make built, so that no stale view rides along
    found = set()
    for folder, _, names in os.walk(args.root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), args.root))
    found.discard(os.path.relpath(args.output, args.root))
    expected = set(args.expect)
    missing = sorted(expected - found)
    stray = sorted(found - expected)
    for name in missing:
        print(f"FAIL manifest: {name} was not built")
    for name in stray:
        print(f"FAIL manifest: {name} is not a hand-off file; remove it or the folder")
    if missing or stray:
        sys.exit(1)
    for path in args.input:
        if not os.path.isfile(path):
            sys.exit(f"FAIL manifest: input {path} is missing")

    # Name the commit, and say so when the checkout has changes of its own
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    if changed:
        names = ", ".join(line[3:] for line in changed)
        state = f"{commit} (tree dirty, differs from the commit in {names})"
    else:
        state = f"{commit} (tree clean)"

    with open(args.tools) as stream:
        tools = [line.rstrip() for line in stream if line.strip()]

    print(f"manifest: hashing {len(expected)} hand-off files and {len(args.input)} inputs")
    lines = [
        "tumaco_lin hand-off manifest",
        "",
        f"commit: {state}",
        f"run: {args.run if args.run else 'not recorded'}",
        "",
        "Tools",
        *[f"  {line}" for line in tools],
        "",
        "Inputs (bytes, SHA-256, path from the repository root)",
        *rows(args.input),
        "",
        "Files (bytes, SHA-256, path in this folder)",
        *rows(sorted(os.path.join(args.root, name) for name in expected), args.root),
    ]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {args.output}")


if __name__ == "__main__":
    main()
