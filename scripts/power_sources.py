#!/usr/bin/env python3
"""Power sources of the sign-off configuration

Copies the feed points that the grid stage writes into the [power.sources]
table of the sign-off configuration, or checks that the two agree.
"""
import argparse
import sys


def table(text, path):
    start = text.find("[power.sources]")
    if start < 0:
        sys.exit(f"power_sources: FAIL no [power.sources] table in {path}")
    end = start + len("[power.sources]")
    for net in ("VDD", "VSS"):
        net_start = text.find(f"\n{net} = [", end)
        if net_start < 0:
            sys.exit(f"power_sources: FAIL no {net} list after [power.sources] in {path}")
        net_end = text.find("\n]", net_start)
        if net_end < 0:
            sys.exit(f"power_sources: FAIL unterminated {net} list in {path}")
        end = max(end, net_end + 2)
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid_sources", help="power_sources.toml written by the grid stage")
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("--write", action="store_true", help="replace the table in the configuration")
    args = parser.parse_args()

    grid_text = open(args.grid_sources).read()
    config_text = open(args.config).read()
    grid_start, grid_end = table(grid_text, args.grid_sources)
    config_start, config_end = table(config_text, args.config)
    wanted = grid_text[grid_start:grid_end]
    standing = config_text[config_start:config_end]
    points = wanted.count('["M7"')
    if wanted == standing:
        print(f"power_sources: {args.config} holds the {points} feed points of {args.grid_sources}")
        return 0
    if not args.write:
        print(f"power_sources: FAIL {args.config} does not hold the feed points of {args.grid_sources}")
        return 1
    with open(args.config, "w") as handle:
        handle.write(config_text[:config_start] + wanted + config_text[config_end:])
    print(f"power_sources: wrote the {points} feed points of {args.grid_sources} into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
