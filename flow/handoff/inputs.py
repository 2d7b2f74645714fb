#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--report", help="report.json of the sign-off run that judged these inputs")
parser.add_argument("items", nargs="+", help="PATH, or PATTERN=PATH to compare with the report's input")
arguments = parser.parse_args()

items = [item.split("=", 1) if "=" in item else (None, item) for item in arguments.items]
missing = [path for _, path in items if not pathlib.Path(path).is_file()]
if arguments.report and not pathlib.Path(arguments.report).is_file():
    missing.append(arguments.report)
if missing:
    for path in missing:
        print(f"handoff: missing {path}")
    sys.exit(1)

if not arguments.report:
    print(f"handoff: {len(items)} inputs present")
    sys.exit(0)

# Every view must come from the database that sign-off judged, so each input
# is held to the digest that the sign-off run recorded for it.
report = json.loads(pathlib.Path(arguments.report).read_text())
judged = report.get("inputs", {})
stale = []
for pattern, path in items:
    if pattern is None:
        continue
    keys = [key for key in judged if fnmatch.fnmatchcase(key, pattern)]
    if len(keys) != 1:
        stale.append(f"{path}: {len(keys)} inputs of {arguments.report} match {pattern}")
    elif judged[keys[0]] != digest(path):
        stale.append(f"{path} differs from {keys[0]} as sign-off judged it")
for line in stale:
    print(f"handoff: {line}")
if stale:
    sys.exit(1)
print(f"handoff: {report.get('name')} judged {report.get('verdict')}, {len(items)} inputs as judged")
