#!/usr/bin/env python3
"""Manifest of the integration views: each file with its size and SHA-256, and the commit.

    scripts/manifest.py --views WORK/views --project . --odb RESULTS/6_final.odb \
        --signed build/signoff/madanga/report.json FILE...
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


class Incomplete(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *arguments):
    try:
        return subprocess.run(["git", "-C", project, *arguments], check=True, capture_output=True,
                              text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Incomplete(f"git {' '.join(arguments)} failed: {error}")


def signed_inputs(path):
    try:
        with open(path) as file:
            inputs = json.load(file).get("inputs", {})
    except (OSError, ValueError) as error:
        raise Incomplete(f"cannot read {path}: {error}")
    hashes = [value for key, value in inputs.items() if key.endswith("6_final.odb")]
    if len(hashes) != 1:
        raise Incomplete(f"{path} names {len(hashes)} final databases, expected one")
    return hashes[0], inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--odb", required=True, help="final database the views were written from")
    parser.add_argument("--signed", required=True, help="report.json of the sign-off run whose SPEF is taken")
    parser.add_argument("--out", default="manifest.txt")
    parser.add_argument("files", nargs="+", help="view files, relative to --views")
    options = parser.parse_args()

    try:
        commit = git(options.project, "rev-parse", "HEAD")
        changed = git(options.project, "status", "--porcelain", "--untracked-files=no")
        odb_hash = sha256(options.odb)
        signed_hash, signed = signed_inputs(options.signed)
        if signed_hash != odb_hash:
            raise Incomplete(f"{options.signed} judged another 6_final.odb, so its SPEF is not of {options.odb}")
        rows = []
        for name in options.files:
            path = os.path.join(options.views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Incomplete(f"{path} is missing or empty")
            rows.append((name, os.path.getsize(path), sha256(path)))

            # Constraints must be those that the sign-off run timed
            if name.startswith("sdc/") and name in signed and signed[name] != rows[-1][2]:
                raise Incomplete(f"{path} differs from the {name} that {options.signed} judged")
    except (Incomplete, OSError) as error:
        print(f"manifest FAIL: {error}")
        return 1

    state = "clean" if not changed else f"{len(changed.splitlines())} tracked files changed"
    lines = ["# Madanga-ANC integration views (written by scripts/manifest.py)",
             f"# commit {commit} ({state})",
             f"# database {os.path.abspath(options.odb)} sha256 {odb_hash}",
             f"# parasitics from the sign-off run of {os.path.abspath(options.signed)}",
             "file\tbytes\tsha256"]
    lines += [f"{name}\t{size}\t{digest}" for name, size, digest in rows]
    with open(os.path.join(options.views, options.out), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {commit[:7]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
