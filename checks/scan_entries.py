#!/usr/bin/env python3
# ===========================================================================
# scan_entries.py : scan flops fed from an asynchronous clock tree
# ===========================================================================

import argparse
import sys

# Clock of each tree in modes full and half. The PLL clocks are synchronous
# to each other, and the ring clock to none of them.
CLOCKS = {
    "word": "pll",
    "core": "pll",
    "transmit": "pll",
    "ring": "ring",
}


class ChainError(Exception):
    pass


def read_chains(path):
    """Elements of every chain as (kind, tree, name), names unescaped."""
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append([])
            continue
        if len(words) != 3 or words[0] not in ("flop", "lockup") or words[1] not in CLOCKS or not chains:
            raise ChainError(f"line {number} of {path} not understood")
        chains[-1].append((words[0], words[1], words[2].replace("\\", "")))
    if not chains:
        raise ChainError(f"no chain in {path}")
    return chains


def partition_runs(chain, partition_chains):
    """Instance of every partition whose chain the top chain runs through."""
    runs = []
    position = 0
    while position < len(chain):
        kind, tree, name = chain[position]
        for inner in partition_chains:
            first_kind, first_tree, first_name = inner[0]
            if (kind, tree) != (first_kind, first_tree) or not name.endswith("." + first_name):
                continue
            instance = name[:-len(first_name) - 1]
            expanded = [(k, t, f"{instance}.{n}") for k, t, n in inner]
            if chain[position:position + len(inner)] == expanded:
                runs.append(instance)
                position += len(inner)
                break
        else:
            position += 1
    return runs


def entries(chain):
    """Flops whose scan predecessor runs on the other clock."""
    found = []
    for (_, before_tree, before_name), (kind, tree, name) in zip(chain, chain[1:]):
        if kind == "flop" and CLOCKS[before_tree] != CLOCKS[tree]:
            found.append((name, tree, before_name, before_tree))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_chains", help="chains of the top, with the partitions' elements")
    parser.add_argument("partition_chains", help="chains of the partition")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        top = read_chains(args.top_chains)
        partition = read_chains(args.partition_chains)
    except (ChainError, OSError) as error:
        sys.exit(f"scan_entries.py: {error}")

    # Every partition instance must run through each of its chains once,
    # so that the top's file matches the partition's
    instances = {}
    for chain in top:
        for instance in partition_runs(chain, partition):
            instances[instance] = instances.get(instance, 0) + 1
    wrong = sorted(name for name, runs in instances.items() if runs != len(partition))
    if not instances or wrong:
        sys.exit(f"scan_entries.py: {args.top_chains} does not run through the chains of "
                 f"{args.partition_chains} once in each partition instance")

    found = [entry for chain in top for entry in entries(chain)]
    inner = {instance: sum(entry[0].startswith(instance + ".") for entry in found) for instance in instances}
    own = len(found) - sum(inner.values())

    with open(args.output, "w") as output:
        output.write(f"# Generated from {args.top_chains} and {args.partition_chains} by checks/scan_entries.py.\n")
        output.write("# Scan flop, its tree, the scan predecessor and its tree.\n")
        for name, tree, before_name, before_tree in found:
            output.write(f"{name:<64} {tree:<9} {before_name:<40} {before_tree}\n")

    counts = ", ".join(f"{inner[instance]} in {instance}" for instance in sorted(instances))
    print(f"scan_entries.py: {len(found)} asynchronous scan entries, {own} at the top, {counts}")


if __name__ == "__main__":
    main()
