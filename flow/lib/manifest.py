#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("tfb_link", "tfb_top")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    seconds = os.path.getmtime(path)
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True)
    return head.stdout.strip() + (" with local changes" if changes.stdout.strip() else "")


def pairs(entries, option):
    found = {}
    for entry in entries:
        if "=" not in entry:
            sys.exit(f"manifest: {option} {entry} is not FILE=SOURCE")
        name, source = entry.split("=", 1)
        found[name] = source
    return found


# SIGN-OFF RUNS
# Each sign-off report lists the files it judged with their digests, so a file of the hand-off can be traced to the
# run that judged that very file.
def signoff_runs(folders):
    runs = []
    for folder in folders:
        report = os.path.join(folder, "report.json")
        if os.path.isfile(report):
            with open(report) as file:
                data = json.load(file)
            runs.append({"folder": folder, "verdict": data["verdict"], "date": stamp(report), "inputs": data["inputs"]})
        elif os.path.isdir(folder):
            runs.append({"folder": folder, "verdict": "unknown, no report.json", "date": stamp(folder), "inputs": {}})
    return runs


def judged_by(path, digest, runs):
    return [run for run in runs if run["inputs"].get(path) == digest]


# The run that made a copied file: the sign-off run that extracted it, the run named for the level's final stage, or
# else the date of the stage; and each sign-off run that judged that very file.
def origin(source, digest, runs, level_runs):
    for run in runs:
        if source.startswith(run["folder"] + "/"):
            return f"{os.path.basename(run['folder'])} (sign-off, {run['date']})"
    level = re.match(r"build/(\w+)/6_final\.", source)
    made = level_runs.get(level.group(1)) if level else None
    made = made or f"built {stamp(source)}"
    judged = judged_by(source, digest, runs)
    if judged:
        made += ", judged by " + ", ".join(f"{os.path.basename(run['folder'])} ({run['verdict']})" for run in judged)
    return made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--as-found", action="store_true")
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("--copy", action="append", default=[])
    parser.add_argument("--made", action="append", default=[])
    parser.add_argument("--level-run", action="append", default=[])
    args = parser.parse_args()

    copies = pairs(args.copy, "--copy")
    made = pairs(args.made, "--made")
    level_runs = pairs(args.level_run, "--level-run")
    head = commit()
    runs = signoff_runs(args.signoff)
    digests = {}

    files = sorted((os.path.relpath(os.path.join(root, name), args.dir)
                    for root, _, names in os.walk(args.dir) for name in names if not name.startswith("manifest.txt")),
                   key=lambda name: (name.startswith("reports/"), name))
    missing = [name for name in copies if name not in files]
    if missing:
        sys.exit("manifest: missing from the hand-off: " + " ".join(missing))

    # FILES
    rows = []
    for name in files:
        path = os.path.join(args.dir, name)
        digests[name] = sha256(path)
        if name in copies:
            source = copies[name]
            # A hand-off file left from an earlier run is not a copy of today's source: handoff_3 took the top's
            # files of handoff_2 as found in the folder, and named them copies of a later layout.
            if not os.path.isfile(source) or sha256(source) != digests[name]:
                sys.exit(f"manifest: {name} in the hand-off is not a copy of {source}")
            how = "copy of " + source
            run = origin(source, digests[name], runs, level_runs)
            made_at = "as found" if args.as_found else head
        else:
            how = next((description for pattern, description in made.items() if fnmatch.fnmatch(name, pattern)), None)
            if how is None:
                sys.exit(f"manifest: {name} in the hand-off is neither a copy nor made by a known step")
            run = args.run
            made_at = head
        rows.append((name, str(os.path.getsize(path)), digests[name][:12], how, run, made_at))

    # DATABASES
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
    print(f"Hand-off run {args.run}, written {now} UTC at commit {head}.")
    if args.as_found:
        print("The databases were taken as found in build/, without bringing their stages up to date, so no commit is")
        print("named for the files copied from them.")
    print()
    print("Final databases and the sign-off runs that judged them:")
    for level in LEVELS:
        database = f"build/{level}/6_final.odb"
        digest = sha256(database)
        judged = judged_by(database, digest, runs)
        verdicts = ", ".join(f"{entry['folder']} (SIGNOFF {entry['verdict']}, {entry['date']})" for entry in judged)
        verdicts = verdicts or "judged by no sign-off run given"
        print(f"  {database}  sha256 {digest[:12]}  made {stamp(database)}  {verdicts}")
    print()

    # REPORTS
    verdicts = []
    for name in files:
        if name.startswith("reports/"):
            with open(os.path.join(args.dir, name)) as file:
                verdicts += [f"  {name}: {line.strip()}" for line in file if re.match(r"^(PASS|FAIL)", line)]
    if verdicts:
        print("Verdicts of the reports:")
        print("\n".join(verdicts))
        print()

    header = ("file", "bytes", "sha256", "made by", "run", "commit")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
