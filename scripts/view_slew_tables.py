#!/usr/bin/env python3
"""Join a block's timing models, written at several input slews, into one view.

write_timing_model gives every arc from an input at the one input slew that
the session sets: its setup and hold as scalars, and its paths to outputs as
tables over the output load only. It also leaves the SDC's
set_timing_derate out, where the parent level's flat timing derates every
cell inside the block by the same factors.

This reads the models written at each slew of --slews (--models), and each
input's setup and hold measured at each slew with the block's own timer,
once with the derates unset (--plain-checks) and once under the SDC's
derates (--derated-checks), one file a slew, each line "port setup_rise setup_fall
hold_rise hold_fall" in the library's time unit. It writes one Liberty file
where

* each input's setup and hold is a table over the input's transition, from
  the derated measurements; the plain ones must equal the model's own
  values within --tolerance, which shows that the measurement is the
  model's;
* each path from an input to an output is a table over the input's
  transition and the output load, from the models (the parent derates
  those arcs itself);
* everything else is the model at the first slew;
* with --max-transition, each input that has checks carries that
  max_transition, so that the parent's repair keeps its slew where the
  tables were measured.

The models must agree line for line except for their values. Anything else
(a line that differs outside values, a slew-dependent group of a kind not
listed here, a check that the measurements lack or disagree on) stops the
script.

    view_slew_tables.py --out VIEW.lib --slews 0 40 80 --models M0 M40 M80 \
        --plain-checks P0 P40 P80 --derated-checks D0 D40 D80
"""
import argparse
import re
import sys

CHECKS = ('setup_rising', 'hold_rising', 'setup_falling', 'hold_falling',
          'recovery_rising', 'removal_rising', 'recovery_falling', 'removal_falling')
CONSTRAINT_GROUPS = ('rise_constraint', 'fall_constraint')
DELAY_GROUPS = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')


def fail(message):
    sys.exit(f'view_slew_tables: {message}')


def values_of(line):
    match = re.match(r'(\s*)values\((.*)\);\s*$', line)
    if not match:
        return None
    return match.group(1), match.group(2)


def numbers(text):
    return [float(item) for item in re.findall(r'[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text)]


def fmt(items):
    return ', '.join(f'{value:.5f}' for value in items)


def read_checks(path):
    checks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f'{path}:{number}: not "port setup_rise setup_fall hold_rise hold_fall"')
        try:
            checks[fields[0]] = [None if item == '-' else float(item) for item in fields[1:]]
        except ValueError:
            fail(f'{path}:{number}: unread value in {line.strip()}')
    if not checks:
        fail(f'{path}: no input measured')
    return checks


# Column of a check in a measurement line
COLUMN = {('setup_rising', 'rise_constraint'): 0, ('setup_rising', 'fall_constraint'): 1,
          ('hold_rising', 'rise_constraint'): 2, ('hold_rising', 'fall_constraint'): 3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--slews', nargs='+', type=float, required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--plain-checks', nargs='+', required=True)
    parser.add_argument('--derated-checks', nargs='+', required=True)
    parser.add_argument('--tolerance', type=float, default=0.05)
    parser.add_argument('--max-transition', type=float,
                        help='a max_transition for every input pin that has checks, the slew the tables are good for')
    args = parser.parse_args()
    if len(args.slews) < 2 or sorted(args.slews) != args.slews or len(set(args.slews)) != len(args.slews):
        fail('--slews needs two or more rising values')
    for name in ('models', 'plain_checks', 'derated_checks'):
        if len(getattr(args, name)) != len(args.slews):
            fail(f'--{name.replace("_", "-")} needs one file for each slew')

    plain = [open(path).read().splitlines() for path in args.models]
    plain_checks = [read_checks(path) for path in args.plain_checks]
    derated_checks = [read_checks(path) for path in args.derated_checks]
    base = plain[0]
    for path, lines in zip(args.models, plain):
        if len(lines) != len(base):
            fail(f'{path} has {len(lines)} lines, {args.models[0]} {len(base)}')
        for number, (line, first) in enumerate(zip(lines, base), 1):
            if line != first and (values_of(line) is None or values_of(first) is None):
                fail(f'{path}:{number} differs outside values: {line.strip()}')

    out = []
    pin = None
    compared = 0
    stack = []          # (header text, index in out)
    timing_type = None
    load_index = {}     # index in out of the open group's index_1 line
    converted = {'check': 0, 'delay': 0}
    template_end = None
    for number, line in enumerate(base):
        stripped = line.strip()
        if stripped.endswith('{'):
            stack.append((stripped, len(out)))
            match = re.match(r'pin\("([^"]+)"\)', stripped)
            if match:
                pin = match.group(1)
            if stripped.startswith('timing()'):
                timing_type = None
            out.append(line)
            continue
        if stripped == '}':
            if not stack:
                fail(f'line {number + 1}: unbalanced braces')
            header, _ = stack.pop()
            out.append(line)
            if header.startswith('lu_table_template(template_1)'):
                template_end = len(out)
            continue
        match = re.match(r'timing_type\s*:\s*(\S+);', stripped)
        if match:
            timing_type = match.group(1)
        if stripped.startswith('index_1('):
            load_index[len(stack)] = len(out)
        found = values_of(line)
        if found is None:
            out.append(line)
            continue

        indent, _ = found
        header, header_at = stack[-1]
        group = header.split('(')[0]
        rows = [values_of(model[number])[1] for model in plain]
        if timing_type in CHECKS:
            if (timing_type, group) not in COLUMN or '(scalar)' not in header:
                fail(f'line {number + 1}: {group} ({header}) of a {timing_type} arc has no measurement here')
            column = COLUMN[(timing_type, group)]
            table = []
            for slew, row, measured, derate in zip(args.slews, rows, plain_checks, derated_checks):
                items = numbers(row)
                value = measured.get(pin, [None] * 4)[column]
                late = derate.get(pin, [None] * 4)[column]
                if len(items) != 1 or value is None or late is None:
                    fail(f'{pin}: {timing_type} {group} at slew {slew:g} is missing from the model or a measurement')
                if abs(items[0] - value) > args.tolerance:
                    fail(f'{pin}: {timing_type} {group} at slew {slew:g}: model {items[0]:.3f}, '
                         f'measured {value:.3f}')
                compared += 1
                table.append(late)
            out[header_at] = out[header_at].replace('(scalar)', '(constraint_slew)')
            out.append(f'{indent}index_1("{fmt(args.slews)}");')
            out.append(f'{indent}values("{fmt(table)}");')
            converted['check'] += 1
            continue
        if len(set(rows)) == 1:
            out.append(line)
            continue

        if group in DELAY_GROUPS and '(template_1)' in header:
            at = load_index.get(len(stack))
            if at is None or at < header_at:
                fail(f'line {number + 1}: {group} without its load index')
            loads = numbers(''.join(re.findall(r'"([^"]*)"', out[at])))
            table = [numbers(row) for row in rows]
            if any(len(row) != len(loads) for row in table):
                fail(f'line {number + 1}: {group} rows do not match its {len(loads)} loads')
            out[header_at] = out[header_at].replace('(template_1)', '(delay_slew_load)')
            out[at] = f'{indent}index_1("{fmt(args.slews)}");'
            out.insert(at + 1, f'{indent}index_2("{fmt(loads)}");')
            out.append(f'{indent}values(' + ', \\\n'.join(f'{indent}  "{fmt(row)}"' for row in table).lstrip() + ');')
            converted['delay'] += 1
        else:
            fail(f'line {number + 1}: {group} ({header}) changes with the input slew and has no table form here')
    if stack:
        fail('unbalanced braces at the end of the model')
    if template_end is None:
        fail('no lu_table_template(template_1) to put the new templates beside')
    if converted['check'] == 0:
        fail('the models hold no input check')
    if converted['delay'] == 0 and len(set(map(tuple, (tuple(m) for m in plain)))) == 1:
        fail('the models are all alike: were they written at different slews?')

    if args.max_transition is not None:
        if args.max_transition > args.slews[-1]:
            fail(f'--max-transition {args.max_transition:g} is beyond the last slew {args.slews[-1]:g}')
        limited = 0
        for index in range(len(out)):
            match = re.match(r'(\s*)pin\("([^"]+)"\) \{', out[index])
            if not match or index + 1 >= len(out) or out[index + 1].strip() != 'direction : input;':
                continue
            if match.group(2) not in plain_checks[0]:
                continue
            out[index + 1] += f'\n{match.group(1)}  max_transition : {args.max_transition:.5f};'
            limited += 1
        if limited == 0:
            fail('no input pin took the max_transition')

    slews = fmt(args.slews)
    templates = [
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
    out[template_end:template_end] = templates
    note = (f'generated by scripts/view_slew_tables.py from write_timing_model at input slews {slews}; '
            'checks measured under the block\'s own derates')
    for index, line in enumerate(out):
        if re.match(r'\s*comment\s*:', line):
            out[index] = f'  comment                        : "{note}";'
            break
    else:
        fail('no comment attribute in the library header')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'view_slew_tables: {args.out}: {converted["check"]} checks and {converted["delay"]} '
          f'delay tables over {len(args.slews)} input slews; {compared} plain measurements '
          f'equal the models within {args.tolerance:g}')


if __name__ == '__main__':
    main()
