#!/usr/bin/env python3
"""Built views against a release's hand-off checksums: each must exist and match byte for byte."""
import argparse
import hashlib
import os
import sys


def read_sums(path):
    """{view: sha256} from lines of 'SUM  VIEW', with # comments."""
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"{path}:{number}: expected 'SHA256  VIEW', got '{line}'")
            sums[fields[1]] = fields[0].lower()
    return sums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sums", help="the release's checksums, such as tests/release-1.2/handoff.sha256")
    parser.add_argument("views", nargs="+", metavar="VIEW=PATH", help="a view of the release and its built file")
    args = parser.parse_args()

    sums = read_sums(args.sums)
    failed = 0
    print(f"{'':6}{'view':<18}{'release':<66}{'build':<66}file")
    for pair in args.views:
        view, _, path = pair.partition("=")
        release = sums.get(view, "none")
        built = sha256(path) if os.path.isfile(path) else "missing"
        same = release == built
        failed += not same
        print(f"{'pass' if same else 'FAIL':<6}{view:<18}{release:<66}{built:<66}{path}")
    print(f"{len(args.views) - failed} of {len(args.views)} views equal to {args.sums}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
