#!/usr/bin/env python3
# ==============================================================
#  check_results.py
#  Judge each engine's self-test result lines
# ==============================================================
# With --fault, every engine must fail at the lowest macro built on the
# faulty model, since the model's fault acts in every instance of it.
import argparse
import re
import sys

ENGINES = 6
FIRST_MACRO = {
    'fakeregfile_32x46': 0,
    'fakeregfile_128x64': 1,
    'fakeram7_128x64': 5,
    'fakeregfile_64x64': 7,
}

parser = argparse.ArgumentParser()
parser.add_argument('--log', required=True)
parser.add_argument('--rc', required=True)
parser.add_argument('--fault', choices=sorted(FIRST_MACRO))
parser.add_argument('--name', default='bist-gate')
args = parser.parse_args()

expected = 'pass' if args.fault is None else f'fail, macro {FIRST_MACRO[args.fault]}'
result_line = re.compile(r'^bist: engine (\d+) (pass|fail, macro \d+)')

lines = open(args.log, errors='replace').read().splitlines()
exit_code = open(args.rc).read().strip()

# Results by engine
found = {engine: [] for engine in range(ENGINES)}
for line in lines:
    match = result_line.match(line)
    if match and int(match.group(1)) in found:
        found[int(match.group(1))].append(match.group(2))

# Verdict
problems = []
if exit_code != '0':
    problems.append(f'simulation exit {exit_code}')
if 'BENCH PASS' not in lines:
    problems.append('no BENCH PASS line')
for engine, results in found.items():
    if not results:
        status = 'missing'
        problems.append(f'engine {engine} has no result line')
    elif any(result != expected for result in results):
        status = 'wrong: ' + '; '.join(results)
        problems.append(f'engine {engine} reports {"; ".join(results)}, expected {expected}')
    else:
        status = f'{results[0]}, {len(results)} read back'
    print(f'{args.name}: engine {engine} {status}')

if problems:
    for problem in problems:
        print(f'{args.name}: {problem}')
    print(f'{args.name}: FAIL')
    sys.exit(1)
print(f'{args.name}: PASS, every engine {expected}')
