#!/usr/bin/env python3
# Rerouted-net bound against the stage's record
import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"bound-check: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Compare the nets_rerouted bound with the stage's changed nets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--record", required=True, help="the stage's change record")
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as stream:
            config = tomllib.load(stream)
        with open(arguments.record) as stream:
            record = stream.read()
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    bounds = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(bounds) != 1 or not isinstance(bounds[0], int):
        fail(f"{arguments.config} has no single integer bound on nets_rerouted")
    counts = re.findall(r"^changed nets: (\d+)$", record, re.M)
    names = re.findall(r"^changed net: (\S+)$", record, re.M)
    if len(counts) != 1:
        fail(f"{arguments.record} gives no single count of changed nets")
    if int(counts[0]) != len(names):
        fail(f"{arguments.record} counts {counts[0]} changed nets and names {len(names)}")
    print(f"bound-check: the bound on nets_rerouted is {bounds[0]}, the stage changed {len(names)} nets", flush=True)
    if bounds[0] != len(names):
        fail(f"the bound {bounds[0]} differs from the stage's {len(names)} changed nets")
    print("bound-check: pass", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
