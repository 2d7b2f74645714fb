#!/usr/bin/env python3
import hashlib
import json
import os
import sys
from pathlib import Path

root = Path(sys.argv[1])
record = Path(sys.argv[2])
folders = sys.argv[3:]

# Make and the flow rebuild by date, and a checkout dates every file anew, so each
# file gets back the date at which its present content was first seen.
known = json.loads(record.read_text()) if record.is_file() else {}
seen = {}
for folder in folders:
    for path in sorted((root / folder).rglob("*")):
        if not path.is_file():
            continue
        name = str(path.relative_to(root))
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if name in known and known[name][0] == digest:
            os.utime(path, ns=(known[name][1], known[name][1]))
            seen[name] = known[name]
        else:
            seen[name] = [digest, path.stat().st_mtime_ns]

record.parent.mkdir(parents=True, exist_ok=True)
record.write_text(json.dumps(seen, indent=0, sort_keys=True))
