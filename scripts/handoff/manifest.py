#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import time


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="paths below the root")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [
        "commit %s" % commit,
        "tree %s" % ("dirty, %d files changed or untracked" % len(changed) if changed else "clean"),
        "written %s" % time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()),
        "",
    ]
    for name in args.files:
        digest = hashlib.sha256()
        with open(os.path.join(args.root, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append("%s  %s" % (digest.hexdigest(), name))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("manifest: %d files, commit %s%s" % (len(args.files), commit[:12], ", dirty tree" if changed else ""))


if __name__ == "__main__":
    main()
