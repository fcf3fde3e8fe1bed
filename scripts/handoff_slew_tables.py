#!/usr/bin/env python3
"""Hand-off Liberty view of a level from its timing models at several input slews."""
import argparse
import re
import sys

from view_slew_tables import CHECKS, COLUMN, DELAY_GROUPS, fmt, numbers, values_of


def fail(message):
    sys.exit(f'handoff_slew_tables: {message}')


# Unlike the flow's tile views, an input can meet checks of two clocks (the
# top's core_rst_n reaches registers of core_clk and fabric_clk), so each
# measurement line names the clock pin after the port, then gives setup rise
# and fall and hold rise and fall ("-" where there is no check).
def read_checks(path):
    checks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f'{path}:{number}: not "port clock_pin setup_rise setup_fall hold_rise hold_fall"')
        try:
            checks[tuple(fields[:2])] = [None if item == '-' else float(item) for item in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: unread value in {line.strip()}')
    if not checks:
        fail(f'{path}: no input measured')
    return checks


# write_timing_model picks the sinks of a clock's min and max clock tree
# paths by their whole latency, the internal clock tree path of a hardened
# block's view included, but writes only the network part up to the sink's
# pin. At the top that gave core_clk a max of 229.1 ps at the slow corner
# (the network to u_tile_4/core_clk, without its 250.2 ps inside) below the
# min of 348.2 ps (the network to an SRAM's clock pin). report_clock_latency
# -include_internal_latency, run in the same session at the first slew and
# without derates, as the model is written, gives each sink's network part
# and whole latency: the network part must equal the model's value, and the
# whole latency replaces it.
EDGES = {('positive_unate', 'cell_rise'): ('rise', 'rise'),
         ('positive_unate', 'cell_fall'): ('fall', 'fall'),
         ('negative_unate', 'cell_rise'): ('fall', 'rise'),
         ('negative_unate', 'cell_fall'): ('rise', 'fall')}
TREE_ARCS = {'min_clock_tree_path': 0, 'max_clock_tree_path': 1}


def read_latency(path):
    """report_clock_latency -include_internal_latency: (clock, from, to) -> [(network, whole)] for min, max."""
    latency = {}
    clock = edges = None
    network = []
    state = 'clock'
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        where = f'{path}:{number}'
        match = re.fullmatch(r'Clock (\S+)', stripped)
        if match:
            clock, edges, state = match.group(1), None, 'edges'
            continue
        if not stripped:
            continue
        match = re.fullmatch(r'(rise|fall) -> (rise|fall)', stripped)
        if match and clock is not None:
            edges, network, state = (clock, match.group(1), match.group(2)), [], 'header'
            continue
        if edges is None:
            fail(f'{where}: unread line outside a clock\'s edges: {stripped}')
        fields = stripped.split()
        try:
            if state == 'header' and fields == ['min', 'max']:
                state = 'source'
            elif state == 'source' and fields[2:] == ['source', 'latency'] and len(fields) == 4:
                state = 'network'
            elif state == 'network' and fields[1:3] == ['network', 'latency'] and len(fields) == 4:
                network.append(float(fields[0]))
            elif state == 'network' and fields[2:] == ['internal', 'clock', 'latency'] and len(fields) == 5:
                pass
            elif state == 'network' and set(stripped) == {'-'}:
                state = 'latency'
            elif state == 'latency' and fields[2:] == ['latency'] and len(fields) == 3:
                if len(network) != 2:
                    fail(f'{where}: {len(network)} network latencies for {edges}, not a min and a max')
                if edges in latency:
                    fail(f'{where}: {edges} given twice')
                latency[edges] = [(network[0], float(fields[0])), (network[1], float(fields[1]))]
                state = 'skew'
            elif state == 'skew' and fields[1:] == ['skew'] and len(fields) == 2:
                edges, state = None, 'edges'
            else:
                fail(f'{where}: unread line in the {state} part of {edges}: {stripped}')
        except ValueError:
            fail(f'{where}: unread value in {stripped}')
    if state not in ('edges', 'clock'):
        fail(f'{path}: ends inside the {state} part of {edges}')
    if not latency:
        fail(f'{path}: no clock latency read')
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--slews', nargs='+', type=float, required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--plain-checks', nargs='+', required=True)
    parser.add_argument('--derated-checks', nargs='+', required=True)
    parser.add_argument('--tolerance', type=float, default=0.05)
    # The timer takes the worst slew over a gate's inputs at its output, so a
    # data input's transition can reach a clock-launched path through a gate
    # that it shares with it: the top's scan_out[6] moves 0.30 ps in shift at
    # the slow corner between input slews of 0 and 320 ps
    parser.add_argument('--clock-tolerance', type=float, default=0.5)
    parser.add_argument('--max-transition', type=float, required=True)
    parser.add_argument('--clock-latency', help='report_clock_latency -include_internal_latency of the session')
    args = parser.parse_args()
    if len(args.slews) < 2 or sorted(args.slews) != args.slews or len(set(args.slews)) != len(args.slews):
        fail('--slews needs two or more rising values')
    for name in ('models', 'plain_checks', 'derated_checks'):
        if len(getattr(args, name)) != len(args.slews):
            fail(f'--{name.replace("_", "-")} needs one file for each slew')
    if args.max_transition > args.slews[-1]:
        fail(f'--max-transition {args.max_transition:g} is beyond the last slew {args.slews[-1]:g}')

    models = [open(path).read().splitlines() for path in args.models]
    latency = read_latency(args.clock_latency) if args.clock_latency else None
    tree_used = set()
    plain_checks = [read_checks(path) for path in args.plain_checks]
    derated_checks = [read_checks(path) for path in args.derated_checks]
    base = models[0]
    for path, lines in zip(args.models, models):
        if len(lines) != len(base):
            fail(f'{path} has {len(lines)} lines, {args.models[0]} {len(base)}')
        for number, (line, first) in enumerate(zip(lines, base), 1):
            if line != first and (values_of(line) is None or values_of(first) is None):
                fail(f'{path}:{number} differs outside values: {line.strip()}')

    out = []
    stack = []
    pin = None
    timing_type = None
    related_pin = None
    load_index = {}
    template_end = None
    sloped_inputs = set()
    compared = 0
    converted = {'check': 0, 'delay': 0, 'tree': 0}
    timing_sense = None
    for number, line in enumerate(base):
        stripped = line.strip()
        if stripped.endswith('{'):
            stack.append((stripped, len(out)))
            match = re.match(r'pin\("([^"]+)"\)', stripped)
            if match:
                pin = match.group(1)
            if stripped.startswith('timing()'):
                timing_type = None
                related_pin = None
                timing_sense = None
            out.append(line)
            continue
        if stripped == '}':
            if not stack:
                fail(f'line {number + 1}: unbalanced braces')
            header, _ = stack.pop()
            out.append(line)
            if header.startswith('lu_table_template('):
                template_end = len(out)
            continue
        match = re.match(r'timing_type\s*:\s*(\S+);', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'timing_sense\s*:\s*(\S+);', stripped)
        if match:
            timing_sense = match.group(1)
        match = re.match(r'related_pin\s*:\s*"([^"]+)";', stripped)
        if match:
            related_pin = match.group(1)
        if stripped.startswith('index_1('):
            load_index[len(stack)] = len(out)
        found = values_of(line)
        if found is None:
            out.append(line)
            continue

        indent, _ = found
        header, header_at = stack[-1]
        group = header.split('(')[0]
        rows = [values_of(model[number])[1] for model in models]
        if timing_type in CHECKS:
            if (timing_type, group) not in COLUMN or '(scalar)' not in header:
                fail(f'line {number + 1}: {group} ({header}) of a {timing_type} arc has no measurement here')
            column = COLUMN[(timing_type, group)]
            key = (pin, related_pin)
            table = []
            for slew, row, measured, derate in zip(args.slews, rows, plain_checks, derated_checks):
                items = numbers(row)
                value = measured.get(key, [None] * 4)[column]
                late = derate.get(key, [None] * 4)[column]
                if len(items) != 1 or value is None or late is None:
                    fail(f'{pin}: {timing_type} {group} to {related_pin} at slew {slew:g} '
                         'is missing from the model or a measurement')
                if abs(items[0] - value) > args.tolerance:
                    fail(f'{pin}: {timing_type} {group} to {related_pin} at slew {slew:g}: '
                         f'model {items[0]:.3f}, measured {value:.3f}')
                compared += 1
                table.append(late)
            out[header_at] = out[header_at].replace('(scalar)', '(constraint_slew)')
            out.append(f'{indent}index_1("{fmt(args.slews)}");')
            out.append(f'{indent}values("{fmt(table)}");')
            sloped_inputs.add(pin)
            converted['check'] += 1
            continue
        if timing_type in TREE_ARCS:
            edges = EDGES.get((timing_sense, group))
            if edges is None or '(scalar)' not in header:
                fail(f'line {number + 1}: {group} ({header}) of a {timing_sense} {timing_type} arc of {pin} is not read here')
            spread = max(max(column) - min(column) for column in zip(*(numbers(row) for row in rows)))
            if spread > args.clock_tolerance:
                fail(f'line {number + 1}: {timing_type} of {pin} changes by {spread:.3f} with the input slew')
            key = (pin, *edges)
            if latency is None or key not in latency:
                fail(f'{pin}: {timing_type} {edges[0]} to {edges[1]} has no clock latency report here')
            items = numbers(rows[0])
            net, whole = latency[key][TREE_ARCS[timing_type]]
            if len(items) != 1 or abs(items[0] - net) > args.tolerance:
                fail(f'{pin}: {timing_type} {edges[0]} to {edges[1]}: model {items[0]:.3f}, '
                     f'network latency in the report {net:.3f}')
            out.append(f'{indent}values("{whole:.5f}");')
            tree_used.add(key)
            converted['tree'] += 1
            print(f'handoff_slew_tables: {pin} {timing_type} {edges[0]} to {edges[1]}: '
                  f'{net:.3f} network + {whole - net:.3f} inside hardened blocks = {whole:.3f}')
            continue
        if len(set(rows)) == 1:
            out.append(line)
            continue

        template = re.search(r'\((template_\d+)\)', header)
        if group in DELAY_GROUPS and template and timing_type == 'combinational':
            at = load_index.get(len(stack))
            if at is None or at < header_at:
                fail(f'line {number + 1}: {group} without its load index')
            loads = numbers(''.join(re.findall(r'"([^"]*)"', out[at])))
            table = [numbers(row) for row in rows]
            if any(len(row) != len(loads) for row in table):
                fail(f'line {number + 1}: {group} rows do not match its {len(loads)} loads')
            out[header_at] = out[header_at].replace(template.group(0), '(delay_slew_load)')
            out[at] = f'{indent}index_1("{fmt(args.slews)}");'
            out.insert(at + 1, f'{indent}index_2("{fmt(loads)}");')
            out.append(f'{indent}values(' + ', \\\n'.join(f'{indent}  "{fmt(row)}"' for row in table).lstrip() + ');')
            sloped_inputs.add(related_pin)
            converted['delay'] += 1
            continue

        # A clock's arcs do not depend on a data input's slew but through the
        # slew merge above; the first slew's values are kept
        spread = max(max(column) - min(column) for column in zip(*(numbers(row) for row in rows)))
        if spread > args.clock_tolerance:
            fail(f'line {number + 1}: {group} ({header}) of a {timing_type} arc changes by {spread:.3f} '
                 'with the input slew and has no table form here')
        out.append(line)
    if stack:
        fail('unbalanced braces at the end of the model')
    if template_end is None:
        fail('no lu_table_template to put the new templates beside')
    if latency is not None and set(latency) != tree_used:
        fail(f'the clock latency report has {sorted(set(latency) - tree_used)} with no clock tree path in the model')
    if converted['check'] == 0:
        fail('the models hold no input check')
    if all(model == base for model in models):
        fail('the models are all alike: were they written at different slews?')

    limited = 0
    for index in range(len(out)):
        match = re.match(r'(\s*)pin\("([^"]+)"\) \{', out[index])
        if not match or match.group(2) not in sloped_inputs:
            continue
        if index + 1 >= len(out) or out[index + 1].strip() != 'direction : input;':
            fail(f'pin {match.group(2)} has a table over its transition but is not an input')
        out[index + 1] += f'\n{match.group(1)}  max_transition : {args.max_transition:.5f};'
        limited += 1

    slews = fmt(args.slews)
    out[template_end:template_end] = [
        '  lu_table_template(constraint_slew) {',
        '    variable_1 : constrained_pin_transition;',
        f'    index_1("{slews}");',
        '  }',
        '  lu_table_template(delay_slew_load) {',
        '    variable_1 : input_net_transition;',
        '    variable_2 : total_output_net_capacitance;',
        f'    index_1("{slews}");',
        '    index_2("1.00000, 2.00000");',
        '  }',
    ]
    note = (f'generated by scripts/handoff_slew_tables.py from write_timing_model at input slews {slews}; '
            'checks measured under the block\'s own derates'
            + ('; clock tree paths with hardened blocks\' internal latency' if latency else ''))
    for index, line in enumerate(out):
        if re.match(r'\s*comment\s*:', line):
            out[index] = f'  comment                        : "{note}";'
            break
    else:
        fail('no comment attribute in the library header')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'handoff_slew_tables: {args.out}: {converted["check"]} checks and {converted["delay"]} '
          f'delay tables over {len(args.slews)} input slews, {converted["tree"]} clock tree paths, max_transition on {limited} inputs; '
          f'{compared} plain measurements equal the models within {args.tolerance:g}')


if __name__ == '__main__':
    main()
