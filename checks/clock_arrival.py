"""Mean clock arrival at the port registers of a layout against a reference layout.

clock_arrival.py REPORT REFERENCE_REPORT

Both arguments are sign-off report.json files. The figures are sign-off's
clock_arrival_CLOCK_func_CORNER_ns. The chip balances its tree to the reference, so
each clock must arrive within 10 ps of it at SS and within 5 ps at FF.
"""
import json
import sys

BOUNDS_PS = {'SS': 10.0, 'FF': 5.0}
CLOCKS = ('clk_core', 'clk_cfg')


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report['figures']
    except (OSError, ValueError, KeyError) as error:
        print('FAIL clock_arrival: cannot read the figures of %s: %s' % (path, error))
        sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print('FAIL clock_arrival: usage: clock_arrival.py REPORT REFERENCE_REPORT')
        sys.exit(1)
    layout, reference = figures(sys.argv[1]), figures(sys.argv[2])
    failures = []
    print('%-9s %-6s %12s %12s %9s %7s' % ('clock', 'corner', 'layout (ps)', 'reference', 'delta', 'bound'))
    for clock in CLOCKS:
        for corner, bound in BOUNDS_PS.items():
            name = 'clock_arrival_%s_func_%s_ns' % (clock, corner)
            if name not in layout or name not in reference:
                print('FAIL clock_arrival: %s is missing from a report' % name)
                sys.exit(1)
            ours, theirs = 1000.0 * layout[name], 1000.0 * reference[name]
            delta = ours - theirs
            print('%-9s %-6s %12.1f %12.1f %+9.1f %7.1f' % (clock, corner, ours, theirs, delta, bound))
            if abs(delta) > bound:
                failures.append('%s at %s %+.1f ps' % (clock, corner, delta))
    if failures:
        print('FAIL clock_arrival: %s off the reference' % ', '.join(failures))
        sys.exit(1)
    print('PASS clock_arrival: every mean arrival at the port registers within 10 ps at SS and 5 ps at FF')


main()
