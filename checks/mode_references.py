import re
import sys

COMMAND = re.compile(r'^(set_input_delay|set_output_delay)\s')
CLOCK = re.compile(r'-clock \[get_clocks \{([^}]*)\}\]')
REFERENCE = re.compile(r'-reference_pin \[get_pins \{([^}]*)\}\]')
PORT = re.compile(r'\[get_ports \{([^}]*)\}\]')
FLAGS = {'-clock_fall', '-min', '-max', '-rise', '-fall', '-add_delay',
         '-network_latency_included', '-source_latency_included'}


def fail(mode, reason):
    print('FAIL mode_references_%s: %s' % (mode, reason))
    sys.exit(1)


def number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def statements(text):
    joined = re.sub(r'\\\n\s*', ' ', text)
    return [line.strip() for line in joined.split('\n')]


def port_delays(mode, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(mode, 'cannot read %s: %s' % (path, error))
    delays = {}
    for line in statements(text):
        match = COMMAND.match(line)
        if not match:
            continue
        clocks = CLOCK.findall(line)
        references = REFERENCE.findall(line)
        ports = PORT.findall(line)
        words = PORT.sub(' ', REFERENCE.sub(' ', CLOCK.sub(' ', line))).replace('[list', ' ').replace(']', ' ').split()
        if len(clocks) != 1 or len(references) > 1 or not ports or len(words) < 2 or not number(words[1]) or not set(words[2:]) <= FLAGS:
            fail(mode, 'cannot parse this line of %s: %s' % (path, line[:160]))
        clock = clocks[0] + (' falling' if '-clock_fall' in words else '')
        reference = references[0] if references else '(none)'
        sides = [side for side in ('min', 'max') if '-' + side in words] or ['min', 'max']
        edges = [edge for edge in ('rise', 'fall') if '-' + edge in words] or ['rise', 'fall']
        for port in ports:
            for side in sides:
                for edge in edges:
                    key = (match.group(1), port, side, edge)
                    delays.setdefault(key, set()).add((clock, reference))
    if not delays:
        fail(mode, '%s holds no port delay' % path)
    return delays


def summary(delays):
    pairs = {pair for targets in delays.values() for pair in targets if pair[1] != '(none)'}
    return ', '.join('%s %s' % pair for pair in sorted(pairs))


def main():
    if len(sys.argv) != 4:
        fail('mode', 'usage: mode_references.py MODE HANDOFF_SDC SIGNOFF_SDC')
    mode, handoff_path, signoff_path = sys.argv[1:]
    handoff = port_delays(mode, handoff_path)
    signoff = port_delays(mode, signoff_path)

    # Delay values are left out, since the two files are written in different time units.
    ports = {key[1] for key in handoff} | {key[1] for key in signoff}
    different = {}
    for key in sorted(set(handoff) | set(signoff)):
        ours, theirs = handoff.get(key, set()), signoff.get(key, set())
        if ours != theirs:
            different.setdefault(key[1], (key, ours, theirs))

    if different:
        examples = []
        for port in sorted(different)[:3]:
            key, ours, theirs = different[port]
            examples.append('%s %s -%s: hand-off %s, sign-off %s' % (
                port, key[0], key[2],
                ' '.join(sorted('%s %s' % pair for pair in ours)) or 'no delay',
                ' '.join(sorted('%s %s' % pair for pair in theirs)) or 'no delay'))
        fail(mode, '%d of %d ports differ from sign-off at SS in clock or reference pin; %s'
             % (len(different), len(ports), '; '.join(examples)))
    print('PASS mode_references_%s: %d ports on the same clocks and reference pins as sign-off at SS (%s)'
          % (mode, len(ports), summary(handoff)))


main()
