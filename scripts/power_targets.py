#!/usr/bin/env python3
import argparse
import json
import math
import sys


def fail(message):
    print(f'power targets: FAIL {message}')
    sys.exit(1)


def power_of(path):
    try:
        power = json.load(open(path))['checks']['power']
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    except (ValueError, KeyError, TypeError) as error:
        fail(f'{path}: no power check ({error})')
    if power.get('status') != 'pass':
        fail(f'{path}: power check status is {power.get("status")}, not pass')
    value = power.get('figures', {}).get('power_mw', {}).get('value')
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f'{path}: power_mw missing or not a positive number ({value!r})')
    return float(value)


def main():
    parser = argparse.ArgumentParser(description='Power of a release against a reference release.')
    parser.add_argument('--target', action='append', required=True, metavar='NAME=REFERENCE,NEW,RATIO',
                        help='two report.json files and the largest ratio of the new power to the reference')
    arguments = parser.parse_args()

    misses = 0
    for target in arguments.target:
        name, separator, fields = target.partition('=')
        parts = fields.split(',')
        if not separator or not name or len(parts) != 3:
            fail(f'--target {target!r}: expected NAME=REFERENCE,NEW,RATIO')
        try:
            ratio = float(parts[2])
        except ValueError:
            fail(f'--target {target!r}: ratio {parts[2]!r} is not a number')
        reference = power_of(parts[0])
        new = power_of(parts[1])
        verdict = 'met' if new <= ratio * reference else 'missed'
        misses += verdict == 'missed'
        print(f'{name}: {new:.3f} mW against {reference:.3f} mW, {new / reference - 1:+.1%} '
              f'(at most {ratio * reference:.3f} mW, {ratio - 1:+.0%}), {verdict}')
    if misses:
        print(f'power targets: FAIL {misses} of {len(arguments.target)} targets missed')
        sys.exit(1)
    print(f'power targets: PASS {len(arguments.target)} targets met')


if __name__ == '__main__':
    main()
