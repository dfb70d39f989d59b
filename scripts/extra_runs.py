#!/usr/bin/env python3
"""Print the plusargs of every [[extra_bench]] run of a sign-off configuration, includes followed."""

import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    return [config] + [part for name in included for part in load(name)]


def main(path):
    runs = [args for part in load(path) for bench in part.get("extra_bench", []) for args in bench["plusargs"]]
    if not runs:
        sys.exit(f"{path} lists no second bench")
    print("\n".join(runs))


if __name__ == "__main__":
    main(sys.argv[1])
