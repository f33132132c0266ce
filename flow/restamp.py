#!/usr/bin/env python3
# ============================================================================
# restamp.py -- file dates of the checkout that follow content
# ============================================================================

import argparse
import fcntl
import hashlib
import os
import re
import stat
import subprocess
import sys
import time

HEADER = "path\tsha256\tmtime_ns"
DIGEST = re.compile(r"[0-9a-f]{64}")
NUMBER = re.compile(r"[0-9]+")


def fail(message):
    sys.exit(f"restamp: {message}")


# ----------------------------------------------------------------------------
# Tracked files and their content
# ----------------------------------------------------------------------------

def tracked_files(root):
    try:
        result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    except FileNotFoundError:
        fail("git is not installed, so the tracked files are unknown")
    if result.returncode != 0:
        fail(f"git ls-files failed in {root}: {result.stderr.decode(errors='replace').strip()}")

    paths = sorted({os.fsdecode(path) for path in result.stdout.split(b"\0") if path})
    for path in paths:
        if "\t" in path or "\n" in path:
            fail(f"tracked path {path!r} holds a tab or a line break and cannot be recorded")
    return paths


def content_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Table of content and dates
# ----------------------------------------------------------------------------

def read_table(table):
    with open(table, encoding="utf-8", errors="surrogateescape", newline="") as stream:
        lines = stream.read().split("\n")

    if lines[-1] != "":
        fail(f"{table} line {len(lines)}: truncated line")
    if lines[0] != HEADER:
        fail(f"{table} line 1: header is not '{HEADER}'")

    records = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{table} line {number}: {len(fields)} fields instead of 3")
        path, digest, mtime = fields
        if not path or os.path.isabs(path) or ".." in path.split("/"):
            fail(f"{table} line {number}: path {path!r} is not inside the checkout")
        if path in records:
            fail(f"{table} line {number}: {path} is recorded twice")
        if not DIGEST.fullmatch(digest):
            fail(f"{table} line {number}: {digest!r} is not a SHA-256 digest")
        if not NUMBER.fullmatch(mtime):
            fail(f"{table} line {number}: {mtime!r} is not a date in nanoseconds")
        records[path] = (digest, int(mtime))
    return records


def write_table(table, records):
    partial = table + ".partial"
    with open(partial, "w", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        stream.write(HEADER + "\n")
        for path in sorted(records):
            digest, mtime = records[path]
            stream.write(f"{path}\t{digest}\t{mtime}\n")
    os.replace(partial, table)


# ----------------------------------------------------------------------------
# Restamp
# ----------------------------------------------------------------------------

def restamp(root, paths, table):
    first_run = not os.path.exists(table)
    recorded = {} if first_run else read_table(table)
    last_run = None if first_run else os.stat(table).st_mtime_ns
    now = time.time_ns()

    records = {}
    dates = {}
    changed = []
    for path in paths:
        full = os.path.join(root, path)
        try:
            status = os.lstat(full)
        except FileNotFoundError:
            continue

        # A tracked symlink is left alone, because make reads the date of
        # its target, and a target inside the checkout is tracked itself.
        if not stat.S_ISREG(status.st_mode):
            continue

        digest = content_digest(full)
        previous = recorded.get(path)
        if previous is not None and previous[0] == digest:
            mtime = previous[1]
        elif first_run or previous is None or status.st_mtime_ns > last_run:
            # A file that enters the table keeps its own date, since it may
            # have been read by builds before it was tracked.
            mtime = status.st_mtime_ns
            changed.append(path)
        else:
            # New content dated before the previous run (a copy that kept
            # its date) gets the present time, since outputs built after
            # that run would otherwise look newer than it.
            mtime = now
            changed.append(path)

        records[path] = (digest, mtime)
        if mtime != status.st_mtime_ns:
            dates[full] = (status.st_atime_ns, mtime)

    # The table is written before any date is set, so an interrupted run
    # leaves dates that the next run still corrects.
    write_table(table, records)
    for full, times in dates.items():
        os.utime(full, ns=times, follow_symlinks=False)

    if first_run:
        print(f"restamp: {table} started with {len(records)} files at their present dates", file=sys.stderr)
    else:
        for path in changed:
            print(f"restamp: new content in {path}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(
        description="Date each tracked file by the first appearance of its content in the build tree.")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="checkout whose tracked files are restamped (default: the one holding this script)")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    paths = tracked_files(root)

    # build may be a symlink to a cache folder that does not exist yet.
    build = os.path.realpath(os.path.join(root, "build"))
    os.makedirs(build, exist_ok=True)
    table = os.path.join(build, "file_times.tsv")

    # Parallel make runs of the flow share the table.
    with open(os.path.join(build, "file_times.lock"), "a") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        restamp(root, paths, table)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
