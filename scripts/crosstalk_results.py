#!/usr/bin/env python3
"""Verdict of the crosstalk bound from the timing sessions' tables.

crosstalk: hold at FF and SS in both modes, setup at the requirements'
1.0 ns and in shift mode, and the noise screens. crosstalk-grade: setup at
the grade's period. Both fail on anything that the sessions could not read.
"""
import argparse
import os
import sys

LEVELS = ('sad_tile', 'mitosis_hdr', 'flat')
REQUIREMENT = [
    ('func_ss', 'hold', 'hold at SS'),
    ('func_ff', 'hold', 'hold at FF'),
    ('func_ss_1000', 'setup', 'setup at 1.0 ns, SS'),
    ('shift_ss', 'setup', 'shift setup at SS'),
    ('shift_ss', 'hold', 'shift hold at SS'),
    ('shift_ff', 'hold', 'shift hold at FF'),
]
GRADE = [('func_ss', 'setup', 'setup at the grade, SS')]


def read_session(path):
    session = {'slack': {}, 'unannotated': {}, 'known': [], 'parts': []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            if kind == 'slack':
                check, nominal, raw, bound, correction, start, end, checked = fields[1:9]
                session['slack'][check] = (float(nominal), float(bound), float(correction), start, end)
            elif kind == 'unannotated':
                session['unannotated'][fields[1]] = int(fields[2])
            elif kind == 'known':
                net, side, expected, seen, ok = fields[1:6]
                session['known'].append((net, side, float(expected), float(seen), ok == '1'))
            elif kind == 'part':
                session['parts'].append(fields[2])
            elif kind not in ('level', 'corner', 'mode', 'period', 'unannotated_driver', 'change', 'unmatched_paths', 'boundary'):
                raise ValueError(f'unknown row {kind}')
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('check', choices=('crosstalk', 'crosstalk-grade'))
    parser.add_argument('folder', help='the sessions\' folder')
    parser.add_argument('--noise', action='append', default=[], help='a noise screen\'s summary file')
    parser.add_argument('-o', '--output')
    args = parser.parse_args()

    wanted = REQUIREMENT if args.check == 'crosstalk' else GRADE
    lines = []
    failures = []
    for level in LEVELS:
        for session_name, check, label in wanted:
            path = os.path.join(args.folder, f'{level}_{session_name}.tsv')
            try:
                session = read_session(path)
            except (OSError, ValueError) as error:
                failures.append(f'{level}: {path} unread ({error})')
                continue
            for scene in ('nominal', 'bound'):
                if session['unannotated'].get(scene) != 0:
                    failures.append(f'{level} {session_name}: {session["unannotated"].get(scene, "no count of")} '
                                    f'loaded nets without parasitics in {scene}')
            expected_parts = 1
            if len(session['parts']) != expected_parts:
                failures.append(f'{level} {session_name}: {len(session["parts"])} parts read, not {expected_parts}')
            if len(session['known']) != 3 * expected_parts:
                failures.append(f'{level} {session_name}: {len(session["known"])} known-net readings, '
                                f'not {3 * expected_parts}')
            for net, side, expected, seen, ok in session['known']:
                if not ok:
                    failures.append(f'{level} {session_name}: known net {net} {side} reads {seen:.4f} fF, '
                                    f'not {expected:.4f}')
            if check not in session['slack']:
                failures.append(f'{level} {session_name}: no {check} slack')
                continue
            nominal, bound, correction, start, end = session['slack'][check]
            verdict = 'PASS' if bound >= 0 else 'FAIL'
            if bound < 0:
                failures.append(f'{level} {label}: {bound:.2f} ps under the bound ({start} to {end})')
            lines.append(f'{level:<12} {label:<24} nominal {nominal:9.2f} ps  bound {bound:9.2f} ps'
                         f'  credit taken off {correction:6.2f} ps  {verdict}')
    if args.check == 'crosstalk':
        if not args.noise:
            failures.append('no noise screen given')
        for path in args.noise:
            try:
                with open(path) as summary:
                    text = summary.read()
            except OSError as error:
                failures.append(f'noise screen unread: {error}')
                continue
            verdicts = [line for line in text.splitlines() if line.startswith('verdict')]
            if len(verdicts) != 1:
                failures.append(f'{path}: no single verdict line')
            elif verdicts[0].split()[1] != 'PASS':
                failures.append(f'{path}: {verdicts[0]}')
            lines.append(f'noise {path}: {verdicts[0] if verdicts else "no verdict"}')

    text = '\n'.join(lines + [f'FAIL {failure}' for failure in failures]
                     + [f'{args.check}: {"FAIL" if failures else "PASS"}']) + '\n'
    if args.output:
        with open(args.output, 'w') as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
