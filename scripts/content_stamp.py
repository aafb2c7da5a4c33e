#!/usr/bin/env python3
"""Stage input manifest, rewritten only when the content of an input changes."""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, root):
    # Paths inside the checkout are written relative to it, so that two
    # clones of one commit give the same manifest.
    absolute = os.path.abspath(path)
    if absolute == root or absolute.startswith(root + os.sep):
        return os.path.relpath(absolute, root)
    return absolute


def manifest_lines(inputs, texts, root):
    lines = []
    for text in texts:
        lines.append("text " + " ".join(text.replace(root, ".").split()))
    for path in inputs:
        if os.path.isfile(path):
            lines.append(f"{file_digest(path)} {shown(path, root)}")
        elif os.path.isdir(path):
            found = 0
            for folder, subfolders, files in os.walk(path):
                subfolders.sort()
                for name in sorted(files):
                    member = os.path.join(folder, name)
                    lines.append(f"{file_digest(member)} {shown(member, root)}")
                    found += 1
            if found == 0:
                raise ValueError(f"input folder {path} holds no file")
        elif os.path.lexists(path):
            raise ValueError(f"input {path} is neither a file nor a folder")
        else:
            raise ValueError(f"missing input {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that the stage depends on, such as its command")
    args = parser.parse_intermixed_args()
    if not args.inputs:
        print(f"content_stamp: {args.stamp}: no inputs given", file=sys.stderr)
        return 1

    root = os.getcwd()
    try:
        content = "\n".join(manifest_lines(args.inputs, args.text, root)) + "\n"
    except (OSError, ValueError) as error:
        print(f"content_stamp: {args.stamp}: {error}", file=sys.stderr)
        return 1

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == content:
                print(f"content_stamp: {shown(args.stamp, root)} unchanged")
                return 0
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    partial = args.stamp + ".partial"
    with open(partial, "w") as handle:
        handle.write(content)
    os.replace(partial, args.stamp)
    print(f"content_stamp: {shown(args.stamp, root)} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
