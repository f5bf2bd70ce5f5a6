#!/usr/bin/env python3
"""Track use in derivative M's pin channels, from a routed DEF: for each channel the
nets with a wire in it, and per vertical layer the tracks that hold a wire against
the tracks there are. The channels are the gaps between the inner halves of a pair."""
import re
import sys

PITCH = {'M3': 0.036, 'M5': 0.048, 'M7': 0.064}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    macros = {}
    for name, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (fakeram7_256x32) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;', text, re.M):
        macros[name.replace('\\', '')] = (int(x), int(y))
    start = text.index('\nNETS ')
    nets = text[start:text.index('\nEND NETS', start)]
    return units, macros, nets


def channels(macros, units):
    width, height = round(8.36 * units), round(42.0 * units)
    found = []
    for pair in ((0, 1), (2, 3)):
        west = macros[f'g_bank[{pair[0]}].u_bank.u_operand_ram.u_macro_hi']
        east = macros[f'g_bank[{pair[1]}].u_bank.u_operand_ram.u_macro_hi']
        found.append((pair, west[0] + width, east[0], west[1], west[1] + height))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit('usage: channel_use.py ROUTED.def')
    units, macros, nets = read_def(sys.argv[1])
    if len(macros) != 8:
        raise SystemExit(f'channel_use: {len(macros)} operand halves in the DEF, not 8')
    for pair, xl, xh, yl, yh in channels(macros, units):
        used = {layer: set() for layer in PITCH}
        length = {layer: 0.0 for layer in PITCH}
        net_names = set()
        for block in nets.split('\n    - ')[1:]:
            name = block.split()[0]
            for layer, x1, y1, rest in re.findall(r'(M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( ([^)]*) \)', block):
                fields = rest.split()
                if len(fields) < 2:
                    continue
                x2 = int(x1) if fields[0] == '*' else int(fields[0])
                y2 = int(y1) if fields[1] == '*' else int(fields[1])
                x1, y1 = int(x1), int(y1)
                if not (xl <= min(x1, x2) and max(x1, x2) <= xh):
                    continue
                if max(y1, y2) <= yl or min(y1, y2) >= yh:
                    continue
                net_names.add(name)
                if layer in used and x1 == x2 and y1 != y2:
                    used[layer].add(x1)
                    length[layer] += (min(max(y1, y2), yh) - max(min(y1, y2), yl)) / units
        width = (xh - xl) / units
        parts = []
        for layer, pitch in PITCH.items():
            tracks = int(width / pitch)
            parts.append(f'{layer} {len(used[layer])} of {tracks} tracks ({length[layer]:.0f} um)')
        print(f'channel of banks {pair[0]} and {pair[1]}: {width:.3f} um wide, {len(net_names)} nets, ' + ', '.join(parts))


if __name__ == '__main__':
    main()
