"""Scratch DEF for routing the nets of a metal-only change, and the splice of their
wiring into the patched DEF.

scratch PATCHED PLAN SCRATCH: every net that is not routed here becomes a special net,
  its wires special wires, so the router treats them as fixed shapes and cannot move
  them. A tapped net stays as it is, less the pin where its new branch starts, which
  joins a branch net with the new pins.
splice PATCHED PLAN ROUTED OUT: the routed nets take their wires from the routed
  scratch DEF, and each tapped net gets its branch's wires beside its own.
layers DEF TABLE: the layers of each net that the patch table names, against the
  table's column.
"""
import re
import sys

WIDTH = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32}
BRANCH = 'eco_branch'


def read_sections(path):
    """Lines of the DEF, with the NETS section split into one entry per net."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    nets = []
    current = None
    for line in lines[start + 1:end]:
        if re.match(r'\s*- ', line):
            current = [line]
            nets.append(current)
        else:
            current.append(line)
    return lines[:start], nets, lines[end + 1:]


def net_name(entry):
    return entry[0].split()[1]


def header_and_wiring(entry):
    """The connections (up to the first routing statement) and the routing lines."""
    text = ''.join(entry).rstrip()
    if text.endswith(';'):
        text = text[:-1].rstrip()
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', text)
    if not match:
        return text, ''
    return text[:match.start()].rstrip(), text[match.start():]


def wiring_statements(wiring):
    """Each routing statement: layer and the rest, without ROUTED or NEW."""
    parts = re.split(r'\s*(?:\+ ROUTED|\+ FIXED|\bNEW)\s+', ' ' + wiring)
    return [part.strip() for part in parts if part.strip()]


def to_special(statement):
    """A regular routing statement as special wiring of the same shapes."""
    tokens = statement.replace('TAPER', ' ').split()
    layer = tokens[0]
    width = WIDTH[layer]
    rest = ' '.join(tokens[1:])
    points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)', rest.split('RECT')[0])
    coordinates = []
    x = y = None
    for px, py, extension in points:
        x = int(px) if px != '*' else x
        y = int(py) if py != '*' else y
        coordinates.append((x, y, extension))
    out = []
    rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', rest)
    via = re.search(r'\)\s+(\w+)\s*$', rest.split('RECT')[0])
    if rect:
        x0, y0, _ = coordinates[0]
        x1, y1, x2, y2 = (int(v) for v in rect.groups())
        x1, x2, y1, y2 = x0 + x1, x0 + x2, y0 + y1, y0 + y2
        # A special wire's width must be even: a rectangle odd in both sides is
        # held one unit wider.
        horizontal = (y2 - y1) % 2 == 0 if (x2 - x1) % 2 != (y2 - y1) % 2 else x2 - x1 >= y2 - y1
        if horizontal:
            middle = (y1 + y2) // 2
            width = y2 - y1 + (y2 - y1) % 2
            out.append('%s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, width, x1, middle, x2, middle))
        else:
            middle = (x1 + x2) // 2
            width = x2 - x1 + (x2 - x1) % 2
            out.append('%s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, width, middle, y1, middle, y2))
    elif len(coordinates) >= 2:
        (xa, ya, ea), (xb, yb, eb) = coordinates[0], coordinates[1]
        ea = int(ea) if ea else width // 2
        eb = int(eb) if eb else width // 2
        out.append('%s %d ( %d %d %d ) ( %d %d %d )' % (layer, width, xa, ya, ea, xb, yb, eb))
    if via:
        xv, yv, _ = coordinates[-1]
        out.append('%s 0 ( %d %d ) %s' % (layer, xv, yv, via.group(1)))
    if not out and coordinates:
        raise SystemExit('cannot convert: %s' % statement)
    return out


def read_plan(path):
    routed, branches = [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'route':
                routed.append(fields[1])
            elif fields[0] == 'branch':
                anchor = tuple(fields[2].split(' '))
                words = fields[3].split(' ')
                branches[fields[1]] = (anchor, list(zip(words[0::2], words[1::2])))
    return routed, branches


def remove_pins(header, pins):
    for inst, pin in pins:
        pattern = r'\(\s*%s\s+%s\s*\)' % (re.escape(inst), re.escape(pin))
        header, count = re.subn(pattern, '', header)
        if count != 1:
            raise SystemExit('pin %s %s not found once' % (inst, pin))
    return header


def scratch(patched, plan, out):
    before, nets, after = read_sections(patched)
    routed, branches = read_plan(plan)
    regular, special = [], []
    for entry in nets:
        name = net_name(entry)
        header, wiring = header_and_wiring(entry)
        if name in routed:
            if wiring:
                raise SystemExit('net %s to be routed still has wires' % name)
            regular.append(header + ' ;\n')
            continue
        if name in branches:
            anchor, new_pins = branches[name]
            header = remove_pins(header, [anchor] + new_pins)
            pins = ' '.join('( %s %s )' % pin for pin in [anchor] + new_pins)
            regular.append('    - %s_%s %s + USE SIGNAL ;\n' % (BRANCH, name, pins))
        header = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', header)
        statements = []
        for statement in wiring_statements(wiring):
            statements.extend(to_special(statement))
        text = header
        for index, statement in enumerate(statements):
            text += '\n      %s %s' % ('+ ROUTED' if index == 0 else 'NEW', statement)
        special.append(text + ' ;\n')
    before_special = next(i for i, line in enumerate(before) if line.startswith('SPECIALNETS '))
    end_special = next(i for i, line in enumerate(before) if line.startswith('END SPECIALNETS'))
    count = int(before[before_special].split()[1])
    with open(out, 'w') as handle:
        handle.writelines(before[:before_special])
        handle.write('SPECIALNETS %d ;\n' % (count + len(special)))
        handle.writelines(before[before_special + 1:end_special])
        handle.writelines(special)
        handle.writelines(before[end_special:])
        handle.write('NETS %d ;\n' % len(regular))
        handle.writelines(regular)
        handle.write('END NETS\n')
        handle.writelines(after)
    print('scratch: %d nets to route, %d branches, %d held as special nets'
          % (len(routed), len(branches), len(special)))


def splice(patched, plan, routed_def, out):
    before, nets, after = read_sections(patched)
    routed, branches = read_plan(plan)
    _, routed_nets, _ = read_sections(routed_def)
    wiring_of = {}
    for entry in routed_nets:
        name = net_name(entry)
        wiring_of[name] = header_and_wiring(entry)[1]
    missing = [name for name in routed + ['%s_%s' % (BRANCH, b) for b in branches]
               if not wiring_of.get(name)]
    if missing:
        raise SystemExit('splice: not routed: %s' % ' '.join(missing))
    with open(out, 'w') as handle:
        handle.writelines(before)
        handle.write('NETS %d ;\n' % len(nets))
        for entry in nets:
            name = net_name(entry)
            header, wiring = header_and_wiring(entry)
            if name in routed:
                wiring = wiring_of[name]
            elif name in branches:
                branch = wiring_of['%s_%s' % (BRANCH, name)]
                wiring = wiring + '\n      NEW ' + re.sub(r'^\+ ROUTED\s+', '', branch)
            else:
                handle.writelines(entry)
                continue
            handle.write(header + '\n      ' + wiring + ' ;\n')
        handle.write('END NETS\n')
        handle.writelines(after)
    print('splice: %d nets routed again, %d branches added' % (len(routed), len(branches)))


def layers(def_path, table):
    _, nets, _ = read_sections(def_path)
    found = {}
    for entry in nets:
        found[net_name(entry)] = entry
    failed = 0
    with open(table) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] not in ('tap', 'reroute'):
                continue
            name, listed = fields[1], set(fields[5].split())
            if name not in found:
                print('FAIL layers: net %s is not in the DEF' % name)
                failed += 1
                continue
            wiring = header_and_wiring(found[name])[1]
            used = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d)', wiring))
            used |= set('M%s' % v[3] for v in re.findall(r'VIA\d\d', wiring))
            used |= set('V%s' % v[3] for v in re.findall(r'VIA\d\d', wiring))
            metal = set(layer for layer in used if layer.startswith('M'))
            held = used & {'M6', 'M7', 'V5', 'V6'}
            print('%s %s %s' % (fields[0], name, ' '.join(sorted(used))))
            if metal != listed:
                print('FAIL layers: %s has %s, the table says %s'
                      % (name, ' '.join(sorted(metal)), ' '.join(sorted(listed))))
                failed += 1
            if held:
                print('FAIL layers: %s has shapes on the held layers %s' % (name, ' '.join(sorted(held))))
                failed += 1
    print('FAIL layers' if failed else 'PASS layers: every tapped net is wired on its listed layers and none on a held one')
    return failed


if __name__ == '__main__':
    mode = sys.argv[1]
    if mode == 'scratch':
        scratch(*sys.argv[2:5])
    elif mode == 'splice':
        splice(*sys.argv[2:6])
    elif mode == 'layers':
        sys.exit(1 if layers(*sys.argv[2:4]) else 0)
    else:
        raise SystemExit('mode: scratch, splice or layers')
