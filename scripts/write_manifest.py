import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL views: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        done = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        fail(f"git: {error.strerror}")
    if done.returncode != 0:
        fail(f"git {' '.join(args)}: {done.stderr.strip()}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the folder of the views, where MANIFEST is written")
    parser.add_argument("--database", required=True, help="the routed database that the views come from")
    parser.add_argument("files", nargs="+", help="every view, by its name in the folder")
    args = parser.parse_args()

    problems = []
    for name in args.files:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            problems.append(f"{name} missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} empty")
    if not os.path.isfile(args.database):
        problems.append(f"database {args.database} missing")
    if problems:
        fail(", ".join(problems))

    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    state = f"with uncommitted changes in {len(changed)} files" if changed else "clean"
    lines = [
        f"commit    {commit} ({state})",
        f"database  {os.path.abspath(args.database)}",
        f"          sha256 {sha256(args.database)}",
        "",
        f"{'file':<34}  {'bytes':>11}  sha256",
    ]
    for name in args.files:
        path = os.path.join(args.views, name)
        lines.append(f"{name:<34}  {os.path.getsize(path):>11}  {sha256(path)}")
    with open(os.path.join(args.views, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"PASS views: {len(args.files)} views in {args.views}, commit {commit[:7]} ({state})")


if __name__ == "__main__":
    main()
