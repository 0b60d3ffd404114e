#!/usr/bin/env python3
"""Release source check"""

import argparse
import hashlib
import sys
from pathlib import Path


def read_list(path):
    """Hashes by file name from a sha256sum list with comment lines."""
    files = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        digest, separator, name = line.partition("  ")
        if not separator or len(digest) != 64:
            raise ValueError(f"{path}:{number}: not a sha256sum line")
        files[name] = digest
    if not files:
        raise ValueError(f"{path}: no files listed")
    return files


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt release sources with their list.")
    parser.add_argument("sources", type=Path, help="folder of the rebuilt sources")
    parser.add_argument("list", type=Path, help="sha256sum list of the release")
    parser.add_argument("--release", required=True, help="release name for the messages")
    parser.add_argument("--folders", nargs="+", required=True,
                        help="folders that must hold exactly the listed files")
    args = parser.parse_args()

    try:
        listed = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"check_release: FAIL {error}")
        return 1
    print(f"check_release: comparing {args.sources} with {len(listed)} files of release {args.release}")

    # Gather the listed files and every file of the whole folders
    names = set(listed)
    for folder in args.folders:
        root = args.sources / folder
        if not root.is_dir():
            print(f"check_release: FAIL {folder}/ is missing")
            return 1
        names.update(str(path.relative_to(args.sources)) for path in root.rglob("*") if path.is_file())

    # Compare each file with its hash
    misses = []
    for name in sorted(names):
        path = args.sources / name
        if name not in listed:
            misses.append(f"{name} is not in release {args.release}")
        elif not path.is_file():
            misses.append(f"{name} of release {args.release} is missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != listed[name]:
            misses.append(f"{name} differs from release {args.release}")
    for miss in misses:
        print(f"check_release: FAIL {miss}")
    if misses:
        print(f"check_release: FAIL, {len(misses)} of the files do not match; if the current sources "
              f"changed on purpose, run make release-patch and commit what it writes")
        return 1
    print(f"check_release: every file matches release {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
