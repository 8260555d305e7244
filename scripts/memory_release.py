#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
BUDGETED = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]


def fail(message):
    print(f"memory_release: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def strip_groups(text, group):
    """Remove every 'group(...) { ... }' block, braces matched."""
    pattern = re.compile(r"^[ \t]*" + group + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced braces in a {group} group")
        if index < len(text) and text[index] == "\n":
            index += 1
        pieces.append(text[position:match.start()])
        position = index
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder that receives asap7/")
    args = parser.parse_args()

    kit = Path(args.kit)
    if not (kit / "config.mk").is_file():
        fail(f"no asap7 platform at {kit}")
    target = Path(args.out) / "asap7"

    # fresh copy
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(kit, target, symlinks=True)

    # withdrawn shape
    views = [path for path in target.rglob("*") if WITHDRAWN in path.name]
    if not views:
        fail(f"the kit holds no {WITHDRAWN} view; the copy is not the expected kit")
    for path in views:
        print(f"removed {path.relative_to(target)}")
        path.unlink()

    # placeholder power
    for name in BUDGETED:
        liberty = target / "lib" / "NLDM" / f"{name}.lib"
        if not liberty.is_file():
            fail(f"missing Liberty view {liberty}")
        text = liberty.read_text()
        text, removed = strip_groups(text, "internal_power")
        if removed == 0:
            fail(f"{name}.lib had no internal_power group to remove")
        if text.count("{") != text.count("}"):
            fail(f"{name}.lib has unbalanced braces after stripping")
        leakage = len(re.findall(r"^\s*cell_leakage_power\s*:", text, re.MULTILINE))
        liberty.write_text(text)
        print(f"{name}.lib: {removed} internal_power groups dropped, {leakage} leakage kept")

    # nothing of the withdrawn shape may remain
    for path in target.rglob("*"):
        if path.is_file() and not path.is_symlink() and path.suffix not in (".gz", ".gds"):
            if WITHDRAWN in path.read_text(errors="ignore"):
                fail(f"{path} still names {WITHDRAWN}")
        if path.is_file() and path.suffix == ".gds" and WITHDRAWN.encode() in path.read_bytes():
            fail(f"{path} still holds a {WITHDRAWN} structure")

    digest = hashlib.sha256()
    for path in sorted(target.rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(target)).encode())
            digest.update(path.read_bytes())
    (Path(args.out) / "asap7.sha256").write_text(digest.hexdigest() + "\n")
    print(f"released platform at {target}")


if __name__ == "__main__":
    main()
