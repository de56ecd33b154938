#!/usr/bin/env python3
"""Files of the hand-off folder: copies with their origin, the manifest and its check."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Files that a release run itself writes into the checkout, and why
RUN_WRITES = {
    "runs/signoff.csv": "figures of sign-off runs with --record",
}


def commit_state():
    """The checked-out commit, and the files that differ from it with the reason where it is known."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in changes.splitlines() if line.strip()]
    if not changed:
        return commit, "clean"
    listed = [f"{path} ({RUN_WRITES.get(path, 'unexplained')})" for path in changed]
    return commit, "dirty: " + "; ".join(listed)


def record_path(records, folder, path):
    name = os.path.relpath(path, folder).replace(os.sep, "__")
    return os.path.join(records, name + ".tsv")


def write_record(args, path, source):
    if not os.path.isfile(path):
        raise OSError(f"missing file {path}")
    commit, tree = commit_state()
    os.makedirs(args.records, exist_ok=True)
    with open(record_path(args.records, args.folder, path), "w") as record:
        record.write("\t".join([os.path.relpath(path, args.folder), args.target, source, commit, tree]) + "\n")


def copy(args):
    if len(args.files) % 2:
        raise ValueError("copy takes pairs of a source and a destination")
    for source, destination in zip(args.files[0::2], args.files[1::2]):
        if not os.path.isfile(source):
            raise OSError(f"missing file {source}")
        os.makedirs(os.path.dirname(destination) or ".", exist_ok=True)
        shutil.copyfile(source, destination)
        write_record(args, destination, source)
        print(f"{args.target}: {destination} from {source}")


def record(args):
    write_record(args, args.file, args.source)
    print(f"{args.target}: {args.file} from {args.source}")


def manifest(args):
    rows = []
    unrecorded = []
    output = os.path.join(args.folder, args.name)
    for base, folders, names in os.walk(args.folder):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(base, name)
            if path == output:
                continue
            entry = record_path(args.records, args.folder, path)
            if not os.path.isfile(entry):
                unrecorded.append(os.path.relpath(path, args.folder))
                continue
            with open(entry) as source:
                relative, target, origin, commit, tree = source.read().rstrip("\n").split("\t")
            rows.append([relative, os.path.getsize(path), sha256(path), target, origin, commit, tree])
    if unrecorded:
        raise ValueError(f"{len(unrecorded)} files of the folder were made by no hand-off step "
                         f"(first: {unrecorded[0]})")
    if not rows:
        raise ValueError(f"{args.folder} holds no files")
    with open(output, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "make_target", "source", "commit", "tree"])
        writer.writerows(rows)
    trees = sorted({row[6] for row in rows})
    print(f"manifest {output}: {len(rows)} files, commits {', '.join(sorted({row[5][:12] for row in rows}))}, "
          f"tree {', '.join(trees)}")


def verify(args):
    failures = []
    path = os.path.join(args.folder, args.name)
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} lists no files")
    listed = set()
    for row in rows:
        listed.add(row["file"])
        file = os.path.join(args.folder, row["file"])
        if not os.path.isfile(file):
            failures.append(f"{row['file']} is listed but missing")
        elif os.path.getsize(file) != int(row["bytes"]) or sha256(file) != row["sha256"]:
            failures.append(f"{row['file']} differs from the manifest")
    present = set()
    for base, _, names in os.walk(args.folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(base, name), args.folder))
    present.discard(args.name)
    for name in sorted(present - listed)[:5]:
        failures.append(f"{name} is not in the manifest")
    print(f"manifest {path}: {len(rows)} files listed")
    for failure in failures:
        print(f"FAIL manifest: {failure}")
    if failures:
        sys.exit(1)
    print("PASS manifest")


def fit_table(args):
    """The fit's report agrees with the committed layer RC, layer by layer."""
    failures = []
    committed = {}
    with open(args.layer_rc) as source:
        for line in source:
            found = re.match(r"set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                committed[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    fitted = {}
    with open(args.table) as source:
        for line in source:
            words = line.split()
            if len(words) >= 6 and re.fullmatch(r"M\d+", words[0]):
                fitted[words[0]] = (float(words[3]), float(words[5]))
    if not committed or not fitted:
        raise ValueError(f"no layer values in {args.layer_rc if not committed else args.table}")
    for layer in sorted(set(committed) | set(fitted)):
        if layer not in committed or layer not in fitted:
            failures.append(f"{layer} is in only one of {args.layer_rc} and {args.table}")
            continue
        for label, ours, theirs in zip(("resistance", "capacitance"), committed[layer], fitted[layer]):
            if abs(ours - theirs) > 1e-4 * max(abs(ours), abs(theirs)):
                failures.append(f"{layer} {label} {ours:.4e} committed, {theirs:.4e} in the fit's report")
    print(f"layer RC {args.layer_rc} against {args.table}: {len(committed)} layers")
    for failure in failures:
        print(f"FAIL layer RC fit: {failure}")
    if failures:
        sys.exit(1)
    print("PASS layer RC fit")


def fresh(args):
    """Reports of the final run are newer than the layout that they judge."""
    failures = []
    if not os.path.isfile(args.layout):
        raise OSError(f"missing file {args.layout}")
    for report in args.reports:
        if not os.path.isfile(report):
            failures.append(f"missing file {report}")
        elif os.path.getmtime(report) < os.path.getmtime(args.layout):
            failures.append(f"{report} is older than {args.layout}")
    for failure in failures:
        print(f"FAIL final-run reports: {failure}")
    if failures:
        sys.exit(1)
    print(f"final-run reports of {args.layout}: {len(args.reports)} newer than the layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("copy", "record", "manifest", "verify"):
        command = commands.add_parser(name)
        command.add_argument("--folder", required=True, help="the hand-off folder")
        if name != "verify":
            command.add_argument("--records", required=True, help="folder of the files' origins")
        if name in ("copy", "record"):
            command.add_argument("--target", required=True, help="make target of the step")
        if name in ("manifest", "verify"):
            command.add_argument("--name", default="MANIFEST.tsv")
    commands.choices["copy"].add_argument("files", nargs="+", help="source and destination pairs")
    commands.choices["record"].add_argument("file")
    commands.choices["record"].add_argument("--source", required=True, help="what the file was made from")

    fit = commands.add_parser("fit")
    fit.add_argument("--layer-rc", required=True)
    fit.add_argument("--table", required=True)

    newer = commands.add_parser("fresh")
    newer.add_argument("--layout", required=True)
    newer.add_argument("reports", nargs="+")

    args = parser.parse_args()
    try:
        {"copy": copy, "record": record, "manifest": manifest, "verify": verify, "fit": fit_table,
         "fresh": fresh}[args.command](args)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL hand-off {args.command}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
