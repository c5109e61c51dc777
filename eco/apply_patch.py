#!/usr/bin/env python3
# ============================================================================
# apply_patch.py   Patched copy of the design, bench and documents
# ============================================================================

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "model", "models", "doc", "design.json"]


def prefixed(path, prefix):
    return os.path.join(prefix, path)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

# Fresh copy of the release sources, patched in a scratch folder
final = args.out
os.makedirs(os.path.dirname(os.path.abspath(final)), exist_ok=True)
scratch = tempfile.mkdtemp(prefix="patched.", dir=os.path.dirname(os.path.abspath(final)))
args.out = os.path.join(scratch, "src")
os.makedirs(args.out)
for name in COPIED:
    if os.path.isdir(name):
        shutil.copytree(name, os.path.join(args.out, name))
    else:
        shutil.copy(name, os.path.join(args.out, name))

# Each patch must apply whole, without fuzz
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch",
                             "-d", args.out, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        print(f"FAIL  patch: {patch} did not apply")
        shutil.rmtree(scratch)
        sys.exit(1)
    print(f"PASS  patch: {patch}")

# The design description, with its paths under the copy
design_path = os.path.join(args.out, "design.json")
with open(design_path) as handle:
    design = json.load(handle)
design["files"] = [prefixed(path, final) for path in design["files"]]
design["bench"]["files"] = [prefixed(path, final) for path in design["bench"]["files"]]
design["bench"]["inc"] = [prefixed(path, final) for path in design["bench"]["inc"]]
design["spec"] = prefixed(design["spec"], final)
design["model"] = prefixed(design["model"], final)
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# Only files whose content changed are replaced, so that later steps see
# the dates of unchanged files as they were
for root, folders, files in os.walk(args.out):
    target_root = os.path.join(final, os.path.relpath(root, args.out))
    os.makedirs(target_root, exist_ok=True)
    for name in files:
        source = os.path.join(root, name)
        target = os.path.join(target_root, name)
        if not (os.path.isfile(target) and filecmp.cmp(source, target, shallow=False)):
            shutil.copy(source, target)
for root, folders, files in os.walk(final, topdown=False):
    source_root = os.path.join(args.out, os.path.relpath(root, final))
    for name in files:
        if not os.path.isfile(os.path.join(source_root, name)):
            os.remove(os.path.join(root, name))
    if not os.path.isdir(source_root):
        os.rmdir(root)
shutil.rmtree(scratch)
print(f"PASS  design: {os.path.join(final, 'design.json')}")
