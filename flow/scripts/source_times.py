"""Give each source file the time at which its content last changed for this build.

The flow's make rebuilds a stage when an input is newer than its result. A fresh checkout dates
every file at checkout, so each file whose content matches the build's record gets its recorded
time back, and a file whose content differs (or is new) is recorded at the time it has now.
"""
import argparse
import hashlib
import json
import os
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", help="json record of content hash and time per file")
    args = parser.parse_args()

    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True,
                           text=True).stdout.split("\0")
    try:
        with open(args.record) as f:
            record = json.load(f)
    except FileNotFoundError:
        record = {}

    restored = changed = 0
    for path in files:
        if not path or os.path.islink(path) or not os.path.isfile(path):
            continue
        with open(path, "rb") as f:
            digest = hashlib.sha256(f.read()).hexdigest()
        entry = record.get(path)
        if entry and entry[0] == digest:
            os.utime(path, ns=(entry[1], entry[1]))
            restored += 1
        else:
            record[path] = [digest, os.stat(path).st_mtime_ns]
            changed += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record + ".tmp", "w") as f:
        json.dump(record, f, indent=0, sort_keys=True)
    os.replace(args.record + ".tmp", args.record)
    print(f"source times: {restored} files kept their recorded time, {changed} recorded now")


if __name__ == "__main__":
    main()
