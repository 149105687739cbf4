import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The checked-out commit and whether the working tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown, not a git checkout"
    return f"{head}, working tree {'with uncommitted changes' if changes.strip() else 'clean'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    arguments = parser.parse_args()

    folder = os.path.dirname(arguments.out)
    lines = [
        f"# Hand-off set {arguments.set}, level {arguments.level}",
        f"# Commit {commit()}",
    ]
    for path in arguments.sources:
        lines.append(f"# Source {path} sha256 {sha256(path)}")
    sizes = []
    digests = []
    for path in sorted(arguments.files):
        if os.path.dirname(path) != folder:
            print(f"{path} lies outside {folder}", file=sys.stderr)
            return 1
        if os.path.getsize(path) == 0:
            print(f"{path} is empty", file=sys.stderr)
            return 1
        sizes.append(f"# Size {os.path.basename(path)} {os.path.getsize(path)}")
        digests.append(f"{sha256(path)}  {os.path.basename(path)}")
    # sha256sum -c reads the digest rows and passes over the comment lines
    lines += sizes + digests
    with open(arguments.out + ".new", "w") as sink:
        sink.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
