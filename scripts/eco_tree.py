#!/usr/bin/env python3
# ============================================================================
# eco_tree.py : patched copy of the sources for an ECO
# ============================================================================
# Usage: eco_tree.py ECO_DIR TREE
#
# Copies the frozen sources into TREE, applies every ECO_DIR/*.patch in name
# order and fails unless each applies exactly. The case files are then
# generated again by the patched model, and TREE/design.json names the
# patched files from the project's root, so that sign-off and the testbench
# run from there. The testbench finds its cases through +cases.

import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl", "tb", "model", "tests", "design.json"]


def fail(message):
    sys.exit(f"eco_tree: FAIL, {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_tree.py ECO_DIR TREE")
    eco_dir, tree = (os.path.abspath(path) for path in sys.argv[1:])
    patches = sorted(glob.glob(os.path.join(eco_dir, "*.patch")))
    if not patches:
        fail(f"no patch in {eco_dir}")

    # Fresh copy
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    for name in SOURCES:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name))
        else:
            shutil.copy2(source, os.path.join(tree, name))

    # Patches, each checked before it is applied
    for patch in patches:
        for check in (["--dry-run"], []):
            run = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                  "--reject-file=-", "-d", tree, "-i", patch] + check,
                                 capture_output=True, text=True)
            if run.returncode != 0 or "offset" in run.stdout or "fuzz" in run.stdout:
                fail(f"{os.path.basename(patch)} does not apply cleanly:\n{run.stdout}{run.stderr}")
        print(f"eco_tree: {os.path.basename(patch)} applied")

    # Cases of the patched model
    run = subprocess.run([sys.executable, "tests/gen_cases.py"], cwd=tree, capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"case generation failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    # Design description seen from the project's root
    prefix = os.path.relpath(tree, ROOT)
    path = os.path.join(tree, "design.json")
    design = json.load(open(path))

    def moved(name):
        return os.path.join(prefix, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{arguments} +cases={moved('tests/cases')}/" for arguments in bench["plusargs"]]
    design["model"] = moved(design["model"])
    json.dump(design, open(path, "w"), indent=2)
    print(f"eco_tree: {len(patches)} patches applied in {prefix}, cases generated")


if __name__ == "__main__":
    main()
