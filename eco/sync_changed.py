#!/usr/bin/env python3
"""Copy a tree over another, touching only files whose content differs."""
import filecmp
import os
import shutil
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    copied = removed = 0

    # Copy new and changed files
    wanted = set()
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            wanted.add(path)
            destination = os.path.join(target, path)
            if not os.path.isfile(destination) or not filecmp.cmp(os.path.join(source, path), destination, shallow=False):
                shutil.copyfile(os.path.join(source, path), destination)
                copied += 1

    # Remove files that the source no longer has
    for folder, _, files in os.walk(target):
        for name in files:
            path = os.path.normpath(os.path.join(os.path.relpath(folder, target), name))
            if path not in wanted:
                os.remove(os.path.join(target, path))
                removed += 1

    print(f"sync_changed: {len(wanted)} files, {copied} copied, {removed} removed, the rest left as they were")


if __name__ == "__main__":
    main()
