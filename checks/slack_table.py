#!/usr/bin/env python3
# ===========================================================================
# slack_table.py : sign-off setup and hold by mode and corner, two runs
# ===========================================================================
"""Prints an RST table of sign-off's setup and hold slack for each mode and
corner of two runs of one level, from their report.json files.

    slack_table.py BEFORE.json AFTER.json [LABEL_BEFORE LABEL_AFTER]"""

import json
import re
import sys


def slacks(path):
    report = json.load(open(path))
    values = {}
    for item in report['checks']['slack']['items']:
        match = re.match(r'^(setup|hold)/(\w+)/(\w+)$', item['name'])
        number = re.match(r'^\s*(-?[0-9.]+) ns', item['text'])
        if match and number:
            values[(match.group(2), match.group(3), match.group(1))] = float(number.group(1))
        elif match:
            raise SystemExit(f'slack_table: unread item {item["name"]}: {item["text"]}')
    if not values:
        raise SystemExit(f'slack_table: no setup or hold item in {path}')
    return values


def main():
    before = slacks(sys.argv[1])
    after = slacks(sys.argv[2])
    labels = sys.argv[3:5] if len(sys.argv) >= 5 else ['before', 'after']
    keys = sorted({(mode, corner) for mode, corner, _ in before} | {(mode, corner) for mode, corner, _ in after})
    rows = []
    for mode, corner in keys:
        row = [mode, corner.split('_')[0]]
        for kind in ('setup', 'hold'):
            for values in (before, after):
                value = values.get((mode, corner, kind))
                row.append('-' if value is None else f'{value:+.3f}')
        rows.append(row)
    header = ['Mode', 'Corner', f'Setup {labels[0]}', f'Setup {labels[1]}', f'Hold {labels[0]}', f'Hold {labels[1]}']
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
