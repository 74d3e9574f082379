#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_key(inputs, command, settings):
    digest = hashlib.sha256()
    for path in sorted(inputs):
        digest.update(f"{path}\0{inputs[path]}\0".encode())
    digest.update("\0".join(command).encode())
    for name in sorted(settings):
        digest.update(f"{name}={settings[name]}\0".encode())
    return digest.hexdigest()


def outputs_unchanged(record, outputs):
    recorded = record.get("outputs", {})
    for path in outputs:
        if not os.path.exists(path) or recorded.get(path) != file_digest(path):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Run one flow stage again only when the content of its inputs has changed.")
    parser.add_argument("--dir", required=True, help="the level's build folder")
    parser.add_argument("--name", required=True, help="stage name, used for the log and the record")
    parser.add_argument("--input", action="append", default=[], help="file whose content the stage reads")
    parser.add_argument("--output", action="append", default=[], help="file that the stage must write")
    parser.add_argument("--env", action="append", default=[], help="NAME=VALUE passed to the command")
    parser.add_argument("--force", action="store_true", help="run even when nothing has changed")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")

    settings = {}
    for item in args.env:
        name, _, value = item.partition("=")
        settings[name] = value

    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        print(f"{args.name}: missing input {', '.join(missing)}", file=sys.stderr)
        return 2

    inputs = {path: file_digest(path) for path in args.input}
    key = stage_key(inputs, command, settings)
    os.makedirs(args.dir, exist_ok=True)
    record_path = os.path.join(args.dir, f"{args.name}.stage.json")
    log_path = os.path.join(args.dir, f"{args.name}.log")

    if not args.force and os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
        if record.get("key") == key and outputs_unchanged(record, args.output):
            print(f"{args.name}: up to date")
            return 0

    # stale results must not feed a later stage if this one fails
    for path in args.output + [record_path]:
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ)
    environment.update(settings)
    print(f"{args.name}: running, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start

    absent = [path for path in args.output if not os.path.exists(path)]
    if result.returncode != 0 or absent:
        with open(log_path, errors="replace") as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else f"no {', '.join(absent)}"
        print(f"{args.name}: failed ({reason}) after {elapsed:.0f} s")
        return result.returncode or 1

    record = {
        "key": key,
        "command": command,
        "settings": settings,
        "inputs": inputs,
        "outputs": {path: file_digest(path) for path in args.output},
        "seconds": round(elapsed, 1),
    }
    with open(record_path, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
