#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)

# Enables broken on purpose in the working tree's copy, to see the comparison fail
FAULTS = {
    "merge_replay": ("rtl/iso_merge.sv",
                     ".enable(merge_start || replay_start || advance)",
                     ".enable(merge_start || advance)"),
    "stage_first": ("rtl/iso_window_stage.sv",
                    ".enable(entry_in_valid)",
                    ".enable(1'b0)"),
}


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"write_sources.py: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def committed_sources(commit):
    paths = git("ls-tree", "--name-only", f"{commit}:rtl").split()
    paths = [f"rtl/{name}" for name in paths if name.endswith(".sv")]
    if not paths:
        sys.exit(f"write_sources.py: no RTL in commit {commit}")
    return {path: git("show", f"{commit}:{path}") for path in paths}


def patched(sources, patch_file, commit):
    # The patch as the commit holds it, applied to the commit's sources.
    patch_text = git("show", f"{commit}:{patch_file}")
    with tempfile.TemporaryDirectory() as folder:
        for path, text in sources.items():
            (Path(folder) / path).parent.mkdir(parents=True, exist_ok=True)
            (Path(folder) / path).write_text(text)
        result = subprocess.run(["patch", "-p1", "-s", "-d", folder], input=patch_text, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"write_sources.py: {patch_file} of {commit} does not apply: {result.stdout}{result.stderr}")
        return {path: (Path(folder) / path).read_text() for path in sources}


def working_sources():
    paths = sorted((ROOT / "rtl").glob("*.sv"))
    if not paths:
        sys.exit("write_sources.py: no RTL in rtl/")
    return {f"rtl/{path.name}": path.read_text() for path in paths}


def break_enable(sources, fault):
    if fault not in FAULTS:
        sys.exit(f"write_sources.py: unknown fault {fault}, known: {', '.join(FAULTS)}")
    path, old, new = FAULTS[fault]
    if path not in sources:
        sys.exit(f"write_sources.py: fault {fault} needs {path}, which the release does not have")
    count = sources[path].count(old)
    if count != 1:
        sys.exit(f"write_sources.py: fault {fault} expects '{old}' once in {path}, found {count} times")
    sources[path] = sources[path].replace(old, new)


def rename(sources, prefix, label):
    # One module or package a file, and every name the release declares is
    # prefixed wherever it stands as a whole word.
    declared = {}
    packages = set()
    for path, text in sources.items():
        found = DECLARATION.findall(text)
        if len(found) != 1:
            sys.exit(f"write_sources.py: {label} {path} declares {len(found)} modules or packages, expected 1")
        kind, name = found[0]
        if name in declared.values():
            sys.exit(f"write_sources.py: {label} declares {name} twice")
        declared[path] = name
        if kind == "package":
            packages.add(path)
    if "iso_top" not in declared.values():
        sys.exit(f"write_sources.py: {label} has no module iso_top")

    pattern = re.compile(r"\b(" + "|".join(sorted(declared.values(), key=len, reverse=True)) + r")\b")
    renamed = {}
    for path, text in sources.items():
        renamed[path] = pattern.sub(lambda match: prefix + match.group(1), text)

        # An iso_ name left over is a module or package that the release does not declare
        missing = sorted(set(re.findall(r"\biso_\w+", renamed[path])))
        if missing:
            sys.exit(f"write_sources.py: {label} {path} names {', '.join(missing)}, not found in the release")
    order = sorted(packages) + sorted(path for path in sources if path not in packages)
    return renamed, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="folder for the renamed sources and files.txt")
    parser.add_argument("--base", required=True, help="commit of the earlier release")
    parser.add_argument("--base-patch", help="source patch in that commit that makes the release")
    parser.add_argument("--fault", help="break one enable of the working tree's copy: " + ", ".join(FAULTS))
    arguments = parser.parse_args()

    base = committed_sources(arguments.base)
    if arguments.base_patch:
        base = patched(base, arguments.base_patch, arguments.base)
    releases = [("base_", f"release at {arguments.base}", base),
                ("current_", "working tree", working_sources())]
    if arguments.fault:
        break_enable(releases[1][2], arguments.fault)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in arguments.out.glob("*.sv"):
        stale.unlink()
    listed = []
    for prefix, label, sources in releases:
        renamed, order = rename(sources, prefix, label)
        for path in order:
            target = arguments.out / (prefix + Path(path).name)
            target.write_text(renamed[path])
            listed.append(str(target))
        print(f"{label}: {len(order)} files")
    (arguments.out / "files.txt").write_text("\n".join(listed) + "\n")
    if arguments.fault:
        print(f"working tree written with fault {arguments.fault}")


if __name__ == "__main__":
    main()
