#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import file_digest  # noqa: E402

CORNERS = (("ss", "", "slow"), ("tt", "_typical", "typical"), ("ff", "_fast", "fast"))


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def level_files(level, results, modes):
    files = [(f"{level}.gds", f"{results}/final.gds"), (f"{level}.lef", f"{results}/{level}.lef")]
    files += [(f"{level}_{corner}.lib", f"{results}/{level}{suffix}.lib") for corner, suffix, _ in CORNERS]
    files.append((f"{level}.v", f"{results}/final.v"))
    files += [(f"{level}_{corner}.spef", f"{results}/final.spef") for corner, _, _ in CORNERS]
    files += [(f"{level}_{mode}.sdc", None) for mode in modes]
    return files


class Records:
    """The flow's stage records, found by the files that they wrote."""

    def __init__(self, folders):
        self.loaded = set()
        self.producers = {}
        for folder in folders:
            self.load(folder)

    def load(self, folder):
        folder = os.path.normpath(folder)
        if folder in self.loaded:
            return
        self.loaded.add(folder)
        for path in sorted(glob.glob(os.path.join(folder, "*.stage.json"))):
            with open(path) as handle:
                record = json.load(handle)
            for output in record.get("outputs", {}):
                self.producers[os.path.normpath(output)] = (path, record)

    def producer(self, path):
        path = os.path.normpath(path)
        self.load(os.path.dirname(path))
        return self.producers.get(path)

    def readers(self, path, digest, setting):
        """Records of the stages with the setting that read this version of the file."""
        path = os.path.normpath(path)
        found = []
        for folder in sorted(self.loaded):
            for record_path in sorted(glob.glob(os.path.join(folder, "*.stage.json"))):
                with open(record_path) as handle:
                    record = json.load(handle)
                inputs = {os.path.normpath(name): value for name, value in record.get("inputs", {}).items()}
                if inputs.get(path) == digest and setting in record.get("settings", {}):
                    found.append(record_path)
        return found


class Commits:
    """Commits of the checkout, newest first, and the digests of the files that they hold."""

    def __init__(self):
        self.head = git("rev-parse", "HEAD").strip()
        self.order = git("rev-list", "--first-parent", "HEAD").split()
        self.trees = {}
        self.blobs = {}

    def digest(self, commit, path):
        if commit not in self.trees:
            tree = {}
            for line in git("ls-tree", "-r", "--full-tree", commit).splitlines():
                info, name = line.split("\t", 1)
                tree[name] = info.split()[2]
            self.trees[commit] = tree
        blob = self.trees[commit].get(path)
        if blob is None:
            return None
        if blob not in self.blobs:
            content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
            self.blobs[blob] = hashlib.sha256(content).hexdigest()
        return self.blobs[blob]

    def built_from(self, inputs):
        """The first commit of the newest run of commits whose files equal every input, and its last."""
        matching = [commit for commit in self.order
                    if all(self.digest(commit, path) == digest for path, digest in inputs.items())]
        if not matching:
            return None
        newest = self.order.index(matching[0])
        oldest = newest
        while oldest + 1 < len(self.order) and self.order[oldest + 1] in matching:
            oldest += 1
        return self.order[oldest], self.order[newest]


def trace(path, records, build, state):
    """Project files that the stages behind a built file read, back to the files that no stage wrote."""
    path = os.path.normpath(path)
    if path in state["seen"]:
        return
    state["seen"].add(path)
    found = records.producer(path)
    if found is None:
        state["untraced"].add(path)
        return
    record_path, record = found
    for name, digest in sorted(record["inputs"].items()):
        name = os.path.normpath(name)
        if os.path.isabs(name):
            continue
        if name == build or name.startswith(build + os.sep):
            upstream = records.producer(name)
            if upstream is not None and upstream[1]["outputs"].get(name) != digest:
                state["problems"].append(f"{record_path} read another {name} than the one that its stage wrote last")
            trace(name, records, build, state)
        else:
            state["inputs"].setdefault(name, set()).add(digest)


def copy_if_changed(source, target, digest):
    if os.path.exists(target) and file_digest(target) == digest:
        return False
    partial = target + ".partial"
    shutil.copyfile(source, partial)
    os.replace(partial, target)
    return True


def liberty_corner(path):
    with open(path, errors="replace") as handle:
        text = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        return "no nominal voltage or temperature"
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def main():
    parser = argparse.ArgumentParser(
        description="Copy a revision's layouts, views, netlists, parasitics and constraints into its hand-off "
        "folder and write the manifest.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True, help="the revision's hand-off folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=FOLDER of the level's results")
    parser.add_argument("--records", action="append", default=[], help="folder of further stage records")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--base-router", action="store_true", help="the router's results are the base revision's")
    parser.add_argument("--platform", default="")
    args = parser.parse_args()

    build = os.path.normpath(args.build)
    modes = args.modes.split()
    levels = [item.split("=", 1) for item in args.level]
    if not levels:
        parser.error("no --level")

    # a failed run leaves no manifest behind to vouch for the folder
    manifest = os.path.join(args.out, "manifest.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    # every input first, so that one run names all that is missing
    plan = []
    missing = []
    for level, results in levels:
        for name, source in level_files(level, results, modes):
            target = os.path.join(args.out, level, name)
            product = source or target
            if not os.path.isfile(product):
                missing.append(product)
            plan.append((level, name, source, target))
    if missing:
        for path in missing:
            print(f"handoff {args.revision}: missing {path}", file=sys.stderr)
        return 1

    records = Records(args.records)
    commits = Commits()
    problems = []
    untraced = set()
    changed_inputs = set()
    rows = []
    copied = 0
    digests = {}
    for level, name, source, target in plan:
        product = os.path.normpath(source or target)
        if product not in digests:
            digests[product] = file_digest(product)
        digest = digests[product]
        found = records.producer(product)
        if found is None:
            problems.append(f"{product} has no stage record, so the commit that it was built from is unknown")
            continue
        if found[1]["outputs"].get(product) != digest:
            problems.append(f"{product} has changed since {found[0]} wrote it")
            continue
        if source is None and not records.readers(product, digest, "CHECK_SDC"):
            problems.append(f"{product} has not been read back against the committed constraints")
            continue
        state = {"seen": set(), "untraced": set(), "inputs": {}, "problems": []}
        trace(product, records, build, state)
        problems += state["problems"]
        untraced |= state["untraced"]
        mixed = sorted(path for path, versions in state["inputs"].items() if len(versions) > 1)
        if mixed:
            problems.append(f"{product} comes from stages that read different versions of {', '.join(mixed)}")
            continue
        inputs = {path: next(iter(versions)) for path, versions in state["inputs"].items()}
        found_commits = commits.built_from(inputs)
        if found_commits is None:
            differing = sorted(path for path, value in inputs.items()
                               if not os.path.isfile(path) or file_digest(path) != value)
            if differing:
                problems.append(f"{product} was built from versions of {', '.join(differing)} "
                                f"that neither a commit nor the working tree holds")
                continue
            label = "uncommitted"
            changed_inputs |= {path for path in inputs if commits.digest(commits.head, path) != inputs[path]}
        else:
            oldest, newest = found_commits
            label = oldest[:7] if newest == commits.head else f"{oldest[:7]}-{newest[:7]}"
        rows.append((digest, os.path.getsize(product), label, os.path.relpath(target, args.out), product))
    if problems:
        for problem in problems:
            print(f"handoff {args.revision}: {problem}", file=sys.stderr)
        return 1

    for level, name, source, target in plan:
        if source is not None:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            copied += copy_if_changed(source, target, digests[os.path.normpath(source)])

    # the manifest lists the folder whole
    listed = {row[3] for row in rows}
    strays = []
    for folder, _, names in os.walk(args.out):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), args.out)
            if path != "manifest.txt" and path not in listed:
                strays.append(path)
    if strays:
        for path in sorted(strays):
            print(f"handoff {args.revision}: {os.path.join(args.out, path)} is no hand-off file; remove it",
                  file=sys.stderr)
        return 1

    status = git("status", "--porcelain", "--untracked-files=no").strip()
    head = commits.head[:7] + (", with uncommitted changes to tracked files" if status else "")
    title = f"{args.revision[1:]} MHz grade" if args.revision.startswith("g") else f"revision {args.revision.upper()}"
    lines = [f"Bridport-PEC hand-off, {title}",
             f"written by make handoff at commit {head}",
             ""]
    lines.append("Levels and the folders that their results were copied from:")
    for level, results in levels:
        note = " (the base revision's, which stands for B1)" if args.base_router and level == "pec_router" else ""
        lines.append(f"  {level}: {results}{note}")
    lines.append("")
    notes = [
        "Each line below gives a file's sha256, its size in bytes, the commit that it was built from and its "
        "source. The commit is the first one whose files equal every project file that the flow's stage records "
        "give as inputs to the stages behind the file, traced back through the records. Those files are "
        "unchanged from that commit to the hand-off's commit, unless a second commit after a dash ends the "
        "range. 'uncommitted' marks a file built from project files that no commit holds yet.",
        "The SS, TT and FF SPEF of a level come from one extraction: the final stage extracts the routed layout "
        "once with the kit's one set of RC rules (rcx_patterns.rules) and writes one SPEF, which every corner "
        "reads. The three copies therefore have the same sha256.",
        "Each Liberty view was written by the timer in a session of its own corner, from the level's constraints "
        "without set_driving_cell, with clocks propagated and the level's parasitics.",
        "Each SDC was written by the timer from the level's committed constraints with SIGNOFF_MODE set to its "
        "mode (func or shift), as sign-off reads them, with the port budgets counted from the register that the "
        "constraints pick nearest the mean clock arrival at SS, TT and FF. Each was then read back and found to "
        "time the layout as the committed constraints do at every corner.",
        "The LEF is the layout tool's abstract, which blocks every layer that the level uses over its outline. The "
        "tile's LEF leaves M7 open over the bands that its floorplan reserves for the chip's broadcast buses.",
    ]
    for note in notes:
        lines.append(note)
        lines.append("")
    if untraced:
        lines.append("No stage record covers these inputs, so the trace stops at them: " + ", ".join(sorted(untraced)) + ".")
        lines.append("")
    if changed_inputs:
        lines.append("Files marked 'uncommitted' read these project files in versions that no commit holds: "
                     + ", ".join(sorted(changed_inputs)) + ".")
        lines.append("")
    corners = []
    for level, results in levels:
        views = ", ".join(f"{corner.upper()} {liberty_corner(os.path.join(args.out, level, f'{level}_{corner}.lib'))}"
                          for corner, _, _ in CORNERS)
        corners.append(f"{level} {views}")
    lines.append("Liberty corners as the views state them: " + "; ".join(corners) + ".")
    if args.platform:
        lines.append(f"The kit's cells and SRAM views, which the hand-off does not hold, were read from {args.platform}.")
    lines.append("")
    width = max(len(str(row[1])) for row in rows)
    for digest, size, label, path, product in rows:
        lines.append(f"{digest}  {size:>{width}}  {label:<15}  {path}  ({product})")
    text = "\n".join(lines) + "\n"
    with open(manifest + ".partial", "w") as handle:
        handle.write(text)
    os.replace(manifest + ".partial", manifest)

    total = sum(row[1] for row in rows)
    print(f"handoff {args.revision}: {len(rows)} files, {total / 1e6:.1f} MB, {copied} copied anew, "
          f"manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
