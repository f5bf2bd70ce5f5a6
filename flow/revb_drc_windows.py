"""Which of sign-off's drc windows hold the patch of revision B, and which runs drew them.

revb_drc_windows.py ROUTED_DEF FINAL_DEF PATCH RUN...

The patch is every wire and via that the ECO routed (the nets of the routed scratch
DEF, branches of tapped nets included) and the spare gates in use. Each is sampled every micron. A run is a
sign-off output folder whose drc check ran; the windows that it drew are read from
its window GDS files. A window is taken as the box inside which every cell that
overlaps it was drawn: the smallest right and top edges and the largest left and
bottom edges of its cells. Points outside every window of a clean run are listed.
"""
import glob
import json
import re
import sys

import klayout.db as db

STEP = 1000


def patch_points(routed_def, final_def, patch):
    used = set()
    with open(patch) as handle:
        for line in handle:
            fields = line.split('\t')
            if fields[0] == 'gate':
                used.add(fields[1])
    points = []
    with open(final_def) as handle:
        text = handle.read()
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'- (\S+) \S+ .*?\+ PLACED \( (\d+) (\d+) \)', components):
        if match.group(1) in used:
            points.append(('spare ' + match.group(1), int(match.group(2)) + 200, int(match.group(3)) + 135))
    if len(points) != len(used):
        raise SystemExit('found %d of the %d spares in use' % (len(points), len(used)))
    with open(routed_def) as handle:
        text = handle.read()
    nets = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for entry in re.split(r'\n    - ', nets)[1:]:
        name = entry.split()[0]
        wiring = entry[entry.find('+ ROUTED'):] if '+ ROUTED' in entry else ''
        for statement in re.split(r'\+ ROUTED|\bNEW\b', wiring):
            coordinates = re.findall(r'\(\s*(\S+)\s+(\S+)[^)]*\)', statement.split('RECT')[0])
            x = y = None
            path = []
            for px, py in coordinates:
                x = int(px) if px != '*' else x
                y = int(py) if py != '*' else y
                path.append((x, y))
            for (xa, ya), (xb, yb) in zip(path, path[1:]):
                length = abs(xb - xa) + abs(yb - ya)
                for k in range(0, length + 1, STEP):
                    t = k / length if length else 0
                    points.append((name, round(xa + (xb - xa) * t), round(ya + (yb - ya) * t)))
                points.append((name, xb, yb))
            if len(path) == 1:
                points.append((name, path[0][0], path[0][1]))
    return points


def windows(folder):
    boxes = []
    for path in glob.glob(folder + '/drc/window*.gds'):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layer = layout.find_layer(100, 0)
        rights, lefts, tops, bottoms = [], [], [], []
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            rights.append(box.right)
            lefts.append(box.left)
            tops.append(box.top)
            bottoms.append(box.bottom)
            shapes.next()
        if rights:
            scale = layout.dbu * 1000
            boxes.append((min(rights) * scale, min(tops) * scale, max(lefts) * scale, max(bottoms) * scale))
    return boxes


def main():
    points = sorted(set(patch_points(*sys.argv[1:4])))
    covered = {}
    found = {}
    for folder in sys.argv[4:]:
        try:
            with open(folder + '/report.json') as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            print('run %s: no report, not counted' % folder)
            continue
        check = report['checks'].get('drc', {})
        seed = report.get('inputs', {}).get('seed', 'default') if isinstance(report.get('inputs'), dict) else 'default'
        clean = check.get('status') == 'pass'
        drawn = windows(folder)
        print('run %s: drc %s, %d windows' % (folder, check.get('status'), len(drawn)))
        for box in drawn:
            inside = [p for p in points if box[0] <= p[1] <= box[2] and box[1] <= p[2] <= box[3]]
            if not inside:
                continue
            key = '%.1f-%.1f x %.1f-%.1f um' % (box[0] / 1000, box[2] / 1000, box[1] / 1000, box[3] / 1000)
            found.setdefault(key, []).append('%s (%s)' % (folder.rstrip('/').split('/')[-1], 'clean' if clean else 'not clean'))
            if clean:
                for p in inside:
                    covered[p] = key
    for key in sorted(found, key=lambda k: [float(v) for v in re.findall(r'[\d.]+', k)][2::-2]):
        print('window %s: %s' % (key, ', '.join(found[key])))
    missed = [p for p in points if p not in covered]
    nets = sorted(set(p[0] for p in missed))
    print('patch points %d, in a clean drawn window %d, outside every one %d' % (len(points), len(covered), len(missed)))
    for net in nets:
        sample = [p for p in missed if p[0] == net]
        print('  not drawn: %s, %d points from %.1f %.1f' % (net, len(sample), sample[0][1] / 1000, sample[0][2] / 1000))
    print('PASS drc_windows: every point of the patch lies in a window that a clean run drew' if not missed
          else 'FAIL drc_windows: %d points of the patch lie in no window of a clean run' % len(missed))
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
