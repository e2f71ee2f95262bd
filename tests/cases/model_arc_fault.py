#!/usr/bin/env python3
# Copy of a timing model in which the setup arc of one port is later by a
# given amount, for the model check to refuse.
import re
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: model_arc_fault.py MODEL OUTPUT PORT SHIFT_PS')
    model, output, port, shift = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
    text = model.read_text()

    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f'no pin {port} in {model}')
    setup = text.find('timing_type : setup_rising;', start)
    next_pin = text.find('pin("', start + 1)
    if setup < 0 or (0 <= next_pin < setup):
        sys.exit(f'pin {port} has no setup arc in {model}')

    # the timing group that holds the arc ends where its braces close
    opening = text.rfind('timing()', start, setup)
    depth = 0
    position = text.index('{', opening)
    while True:
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                break
        position += 1
    group = text[opening:position]

    def later(match):
        values = [f'{float(value) + shift:g}' for value in match.group(1).split(',')]
        return '"' + ','.join(values) + '"'

    changed = re.sub(r'"([-0-9.,e]+)"', later, group)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:opening] + changed + text[position:])
    shutil.copyfile(model.with_suffix('.arrival'), output.with_suffix('.arrival'))
    print(f'{output}: setup arc of {port} later by {shift:g} ps')


if __name__ == '__main__':
    main()
