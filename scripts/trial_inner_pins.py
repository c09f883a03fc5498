#!/usr/bin/env python3
"""Write a copy of the partition's abstract with its inner pins moved.

Placement trial only: the top is placed against the copy to judge a pin plan
before the partition is implemented with it. The inner pins are the signal
pins on the bottom edge. They keep the partition floorplan's order (its inner
pin patterns, each bus in bit order) and go on the M3 and M5 tracks between
two x positions, every SPACING tracks, clear of the M5 supply straps, spread
evenly over the free slots with the first pattern at the low end.

usage: trial_inner_pins.py ABSTRACT OUT X_LOW X_HIGH SPACING
"""
import fnmatch
import re
import sys

# The partition floorplan's inner pin patterns, its track grids and its M5
# straps (pitch, offset from the die edge, keep-out of the pair plus a track
# either side), in um.
PATTERNS = ['fwd_*', 'turn_*', '*credit*', 'opd_*', 'clk', 'reset', 'pb_*',
            'trk_*', 'cfg_*', 'scan_*']
LAYERS = (('M3', 0.036, 0.009, 0.018), ('M5', 0.048, 0.012, 0.024))
STRAP_PITCH, STRAP_START, STRAP_KEEP_LOW, STRAP_KEEP_HIGH = 5.4, 2.16, 0.408, 0.096
PIN_LENGTH = 0.192
PIN = re.compile(r'PIN (\S+)\n(.*?)END \1\n', re.S)
SHAPE = re.compile(r'LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;')


def bit_order(name):
    index = re.search(r'\[(\d+)\]', name)
    return (re.sub(r'\[.*', '', name), int(index.group(1)) if index else -1)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    low, high, spacing = float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5])
    text = open(source).read()

    inner = []
    for name, body in PIN.findall(text):
        shape = SHAPE.search(body)
        if shape and 'USE SIGNAL' in body and float(shape.group(3)) < 0.5:
            inner.append(name)
    if not inner:
        sys.exit('no signal pin on the bottom edge of ' + source)

    ordered = []
    for pattern in PATTERNS:
        ordered += sorted((n for n in inner if fnmatch.fnmatch(n, pattern) and n not in ordered),
                          key=bit_order)
    if len(ordered) != len(inner):
        sys.exit('%d inner pins match no pattern' % (len(inner) - len(ordered)))

    slots = []
    for layer, pitch, offset, width in LAYERS:
        step = pitch * spacing
        x = offset + (int((low - offset) / step) + 1) * step
        while x <= high:
            phase = (x - STRAP_START) % STRAP_PITCH
            if layer != 'M5' or STRAP_KEEP_LOW <= phase <= STRAP_PITCH - STRAP_KEEP_HIGH:
                slots.append((round(x, 4), layer, width))
            x += step
    slots.sort()
    count = len(ordered)
    if len(slots) < count:
        sys.exit('%d slots from %.3f to %.3f um for %d pins' % (len(slots), low, high, count))
    chosen = [slots[round(i * (len(slots) - 1) / (count - 1))] for i in range(count)]
    place = dict(zip(ordered, chosen))

    def move(match):
        name, body = match.group(1), match.group(2)
        if name in place:
            x, layer, width = place[name]
            body = SHAPE.sub('LAYER %s ;\n        RECT  %.4f 0 %.4f %.3f ;'
                             % (layer, x - width / 2, x + width / 2, PIN_LENGTH), body, count=1)
        return 'PIN %s\n%sEND %s\n' % (name, body, name)

    with open(target, 'w') as out:
        out.write(PIN.sub(move, text))
    print('%d inner pins from %.3f to %.3f um (%d slots), written to %s'
          % (count, chosen[0][0], chosen[-1][0], len(slots), target))


if __name__ == '__main__':
    main()
