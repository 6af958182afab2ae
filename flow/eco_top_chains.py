#!/usr/bin/env python3
# ===========================================================================
# eco_top_chains.py : top chain list with a changed partition's chains
# ===========================================================================
"""The top's chain list spells each partition's chain out flop by flop.
After a change of the partition, each run of a partition instance's lines
in top chain j is replaced by chain j of the new partition list.

    eco_top_chains.py TOP_CHAINS PARTITION_CHAINS OUT"""

import re
import sys


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith('chain '):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.split())
    return chains


def main():
    top_path, partition_path, out_path = sys.argv[1:4]
    top = read_chains(top_path)
    partition = read_chains(partition_path)
    replaced = 0
    with open(out_path, 'w') as out:
        for index, chain in enumerate(top):
            lines = []
            position = 0
            while position < len(chain):
                kind, tree, name = chain[position]
                match = re.match(r'(u_pair\d+)\.', name)
                if not match:
                    lines.append(chain[position])
                    position += 1
                    continue
                instance = match.group(1)
                while position < len(chain) and chain[position][2].startswith(instance + '.'):
                    position += 1
                lines.extend([element[0], element[1], f'{instance}.{element[2]}'] for element in partition[index])
                replaced += 1
            flops = sum(1 for line in lines if line[0] == 'flop')
            out.write(f'chain {index} scan_in[{index}] scan_out[{index}] flops {flops}\n')
            for line in lines:
                out.write('  ' + ' '.join(line) + '\n')
    print(f'partition segments replaced: {replaced}')


if __name__ == '__main__':
    main()
