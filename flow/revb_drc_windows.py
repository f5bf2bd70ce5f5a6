import collections
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db

COLUMNS = 13
ROWS = 17
SAMPLE_STEP = 1000
DIE_LAYER = (235, 0)
BOUNDARY_LAYER = (100, 0)
STANDARD_CELL = re.compile(r'_ASAP7_75t_[RLS]+$')

# Cell boundaries, M2 to M7 and V1 to V6 in the platform's stream map. The lower
# layers hold most of the shapes but nothing that these do not place as well.
VOTING_LAYERS = [BOUNDARY_LAYER, (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0),
                 (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]

# A window GDS holds a margin of shapes around its window, and the taps at the end of
# a row broken by a macro come along from a few microns away, so a small share may
# lie beyond this reach.
REACH = 1000
INSIDE_SHARE = 0.99


def fail(message):
    print('ERROR drc_windows: ' + message)
    sys.exit(2)


def section(text, name, path):
    start = text.find('\n%s ' % name)
    end = text.find('\nEND %s' % name)
    if start < 0 or end < 0:
        fail('%s has no %s section' % (path, name))
    return text[start:end]


# LAYOUT
class Layout:
    def __init__(self, def_path):
        with open(def_path) as handle:
            text = handle.read()
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        if not units or not die:
            fail('%s has no units or die area' % def_path)
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

        components = section(text, 'COMPONENTS', def_path)
        declared = int(re.match(r'\nCOMPONENTS (\d+)', components).group(1))
        self.places = {}
        self.placed_in = collections.defaultdict(set)
        for match in re.finditer(r'\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', components):
            point = (int(match.group(3)), int(match.group(4)))
            self.places[match.group(1)] = point
            # Macros are black boxes to the drc and have no cell boundary in its GDS.
            if STANDARD_CELL.search(match.group(2)):
                self.placed_in[self.window(*point)].add(point)
        if len(self.places) != declared:
            fail('%s declares %d components, %d are placed' % (def_path, declared, len(self.places)))

    def window(self, x, y):
        left, bottom, right, top = self.die
        column = min(max((x - left) * COLUMNS // (right - left), 0), COLUMNS - 1)
        row = min(max((y - bottom) * ROWS // (top - bottom), 0), ROWS - 1)
        return int(column), int(row)

    def box(self, window):
        left, bottom, right, top = self.die
        column, row = window
        return (left + (right - left) * column / COLUMNS, bottom + (top - bottom) * row / ROWS,
                left + (right - left) * (column + 1) / COLUMNS, bottom + (top - bottom) * (row + 1) / ROWS)

    def microns(self, value):
        return value / self.units


# PATCH SAMPLES
def patch_points(routed_def, layout, patch):
    gates = []
    with open(patch) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'gate':
                gates.append(fields[1])
    absent = [gate for gate in gates if gate not in layout.places]
    if absent:
        fail('gates of %s not in the final DEF: %s' % (patch, ' '.join(absent)))
    if not gates:
        fail('%s names no gate' % patch)

    # A gate is sampled at its middle, since every gate of the patch is narrower than the
    # margin that a window GDS holds around its window.
    points = []
    for gate in gates:
        x, y = layout.places[gate]
        points.append(('gate ' + gate, x + 200, y + 135))

    # wires every micron
    with open(routed_def) as handle:
        text = handle.read()
    nets = section(text, 'NETS', routed_def)
    wires = 0
    for entry in re.split(r'\n\s*- ', nets)[1:]:
        name = entry.split()[0]
        if '+ ROUTED' not in entry:
            continue
        wiring = entry[entry.find('+ ROUTED'):]
        for statement in re.split(r'\+ ROUTED|\bNEW\b', wiring):
            path = []
            x = y = None
            for px, py in re.findall(r'\(\s*(\S+)\s+(\S+)[^)]*\)', statement.split('RECT')[0]):
                x = int(px) if px != '*' else x
                y = int(py) if py != '*' else y
                path.append((x, y))
            if len(path) == 1:
                points.append((name, path[0][0], path[0][1]))
            for (xa, ya), (xb, yb) in zip(path, path[1:]):
                wires += 1
                length = abs(xb - xa) + abs(yb - ya)
                for step in range(0, length, SAMPLE_STEP):
                    points.append((name, round(xa + (xb - xa) * step / length), round(ya + (yb - ya) * step / length)))
                points.append((name, xb, yb))
    if not wires:
        fail('%s holds no routed wire' % routed_def)
    return sorted(set(points))


# RUNS
def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def run_state(folder, layout_files):
    # A run counts only when its report names this DEF and GDS, since an earlier stream
    # of the same DEF was checked too.
    try:
        with open(os.path.join(folder, 'report.json')) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        return None, 'no report.json'
    except ValueError as error:
        return None, 'report.json does not parse (%s)' % error
    check = report.get('checks', {}).get('drc')
    if not check:
        return None, 'report.json has no drc check'
    hashes = set(report.get('inputs', {}).values())
    for path, digest in layout_files:
        if digest not in hashes:
            named = [value for key, value in report.get('inputs', {}).items()
                     if os.path.basename(key) == os.path.basename(path)]
            return None, 'its drc ran on another %s (SHA-256 %s)' % (
                os.path.basename(path), named[0][:12] if named else 'not listed')
    status = check.get('status')
    if status not in ('pass', 'fail'):
        return None, 'drc status %s' % status
    return status, 'drc %s' % status


def drawn_count(folder):
    with open(os.path.join(folder, 'report.json')) as handle:
        notes = json.load(handle)['checks']['drc'].get('notes', [])
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            if int(match.group(2)) != COLUMNS * ROWS:
                fail('%s: the die has %s windows, the grid %d x %d' % (folder, match.group(2), COLUMNS, ROWS))
            return int(match.group(1))
    fail('%s: report.json does not say how many windows the drc ran on' % folder)


def read_window(path, layout):
    gds = db.Layout()
    gds.read(path)
    top = gds.top_cell()
    scale = gds.dbu * layout.units

    # die outline
    die_index = gds.find_layer(*DIE_LAYER)
    if die_index is None:
        fail('%s has no die outline on layer %d/%d' % (path, *DIE_LAYER))
    outline = top.bbox_per_layer(die_index)
    outline = tuple(round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top))
    if outline != layout.die:
        fail('%s: die outline %s differs from the DEF die area %s' % (path, outline, layout.die))

    # votes of cells and wires
    boxes = []
    cells = set()
    votes = collections.Counter()
    for layer in VOTING_LAYERS:
        index = gds.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            left, bottom, right, top_edge = (value * scale for value in (box.left, box.bottom, box.right, box.top))
            boxes.append((left, bottom, right, top_edge))
            votes[layout.window(int((left + right) / 2), int((bottom + top_edge) / 2))] += 1
            if layer == BOUNDARY_LAYER:
                cells.add((round(left), round(bottom)))
    if not votes:
        fail('%s holds no cell or wire' % path)
    window = votes.most_common(1)[0][0]

    # grid check
    missing = layout.placed_in[window] - cells
    if missing:
        fail('%s: %d cells placed in grid window %d,%d are not drawn (first at %s); the %d x %d grid '
             'does not match the windows of this run' % (path, len(missing), *window, min(missing), COLUMNS, ROWS))
    left, bottom, right, top_edge = layout.box(window)
    near = sum(1 for box in boxes if box[2] >= left - REACH and box[0] <= right + REACH
               and box[3] >= bottom - REACH and box[1] <= top_edge + REACH)
    if near < INSIDE_SHARE * len(boxes):
        fail('%s: only %d of %d shapes lie within %.1f um of grid window %d,%d; the %d x %d grid does not '
             'match the windows of this run' % (path, near, len(boxes), layout.microns(REACH), *window, COLUMNS, ROWS))
    return window


def drawn_windows(folder, layout):
    paths = glob.glob(os.path.join(folder, 'drc', 'window*.gds'))
    expected = drawn_count(folder)
    if len(paths) != expected:
        fail('%s: %d window GDS files for the %d windows that its drc ran on' % (folder, len(paths), expected))
    windows = collections.Counter(read_window(path, layout) for path in paths)
    twice = [window for window, count in windows.items() if count > 1]
    if twice:
        fail('%s: grid window %d,%d has more than one window GDS' % (folder, *twice[0]))
    return set(windows)


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


# REPORT
def main():
    if len(sys.argv) < 6:
        fail('usage: revb_drc_windows.py ROUTED_DEF FINAL_DEF FINAL_GDS PATCH RUN...')
    routed_def, final_def, final_gds, patch = sys.argv[1:5]
    folders = sorted(sys.argv[5:], key=lambda folder: natural_order(os.path.basename(folder.rstrip('/'))))
    for folder in folders:
        if not os.path.isdir(folder):
            fail('no run folder %s' % folder)

    layout = Layout(final_def)
    points = patch_points(routed_def, layout, patch)
    layout_files = [(final_def, sha256(final_def)), (final_gds, sha256(final_gds))]

    parents = sorted(set(os.path.dirname(os.path.realpath(folder)) for folder in folders))
    print('Generated by make revb-drc-windows: flow/revb_drc_windows.py %s %s %s %s followed by the %d run '
          'folders below, which are in %s.' % (routed_def, final_def, final_gds, patch, len(folders), ' and '.join(parents)))
    print()
    left, bottom, right, top = (layout.microns(value) for value in layout.die)
    print('Grid: die %.3f x %.3f um from (%.3f, %.3f), %d x %d windows of %.3f x %.3f um. Every window GDS of '
          'a counted run holds each cell placed in its grid window, and %d%% or more of its cells and wires '
          'lie within %.1f um of it.' % (right - left, top - bottom, left, bottom, COLUMNS, ROWS,
                                         (right - left) / COLUMNS, (top - bottom) / ROWS,
                                         INSIDE_SHARE * 100, layout.microns(REACH)))
    print()

    clean = collections.defaultdict(list)
    failed = collections.defaultdict(list)
    counted = {'pass': 0, 'fail': 0}
    print('Runs')
    for folder in folders:
        name = os.path.basename(folder.rstrip('/'))
        state, text = run_state(folder, layout_files)
        if state is None:
            print('  %-18s not counted: %s' % (name, text))
            continue
        windows = drawn_windows(folder, layout)
        counted[state] += 1
        for window in windows:
            (clean if state == 'pass' else failed)[window].append(name)
        print('  %-18s %s, %d windows%s' % (name, text, len(windows), '' if state == 'pass' else ', counted as failed'))
    print()

    by_window = collections.defaultdict(list)
    for point in points:
        by_window[layout.window(point[1], point[2])].append(point)
    print('Patch windows (column,row; x and y in um; patch points; clean runs that drew the window)')
    for window in sorted(by_window, key=lambda item: (item[1], item[0])):
        x0, y0, x1, y1 = (layout.microns(value) for value in layout.box(window))
        line = '  %2d,%-2d  x %5.1f-%5.1f  y %5.1f-%5.1f  %4d  %s' % (
            *window, x0, x1, y0, y1, len(by_window[window]),
            ', '.join(clean[window]) if clean[window] else 'none')
        if failed[window]:
            line += '; failed: ' + ', '.join(failed[window])
        print(line)
    print()

    undrawn = [window for window in sorted(by_window, key=lambda item: (item[1], item[0])) if not clean[window]]
    print('Runs counted: %d clean, %d failed. Patch points %d in %d grid windows, %d of them drawn by a clean run.'
          % (counted['pass'], counted['fail'], len(points), len(by_window), len(by_window) - len(undrawn)))
    for window in undrawn:
        x0, y0, x1, y1 = (layout.microns(value) for value in layout.box(window))
        names = sorted(set(point[0] for point in by_window[window]))
        print('  not drawn: window %d,%d (x %.1f-%.1f um, y %.1f-%.1f um), %d points of %s'
              % (*window, x0, x1, y0, y1, len(by_window[window]), ', '.join(names)))
    if undrawn:
        print('FAIL drc_windows: %d grid windows that hold patch points were drawn by no clean run' % len(undrawn))
        return 1
    print('PASS drc_windows: every grid window that holds patch points was drawn by a clean run')
    return 0


if __name__ == '__main__':
    sys.exit(main())
