"""Manifest of a hand-off folder: run, commit and each file's SHA-256 and size.

Usage: handoff_manifest.py FOLDER RUN
"""
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "MANIFEST.txt"


def git(*args):
    result = subprocess.run(["git", "-C", ROOT, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL: git %s: %s" % (" ".join(args), result.stderr.strip()))
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    folder, run = sys.argv[1:3]
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]

    files = []
    for directory, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, folder)
            if relative != NAME:
                files.append(relative)
    if not files:
        sys.exit("FAIL: %s holds no files" % folder)
    files.sort()

    rows = [(digest(os.path.join(folder, name)), os.path.getsize(os.path.join(folder, name)), name) for name in files]
    total = sum(size for _, size, _ in rows)
    lines = [
        "run     %s" % run,
        "commit  %s" % commit,
        "tree    %s" % ("dirty, %d paths differ from the commit" % len(changes) if changes else "clean"),
    ]
    lines += ["        %s" % change for change in changes]
    lines += [
        "files   %d, %d bytes" % (len(rows), total),
        "",
        "%-64s  %12s  %s" % ("sha256", "bytes", "file"),
    ]
    lines += ["%s  %12d  %s" % row for row in rows]
    with open(os.path.join(folder, NAME), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: run %s, commit %s%s, %d files" % (os.path.join(folder, NAME), run, commit[:7],
                                                  " (dirty)" if changes else "", len(rows)))


if __name__ == "__main__":
    main()
