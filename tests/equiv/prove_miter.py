#!/usr/bin/env python3
"""Proves every output of the miter that gen_miter.py wrote to be constant 0, with ABC.

usage: prove_miter.py FOLDER PROCESSES

A first pass of SAT with a small budget on every output replaces the outputs that it proves by constant 0. The cones
of the rest are SAT-swept (&fraig -x) together for each register vector, and an output still not constant 0 goes to
iprove alone, which gives a counterexample or a verdict. PROCESSES ABC runs go at a time. Each point ends as proved,
differing (with a counterexample) or undecided. A run that crashes or times out leaves its points undecided. Writes
report.txt and points.txt into FOLDER and exits 0 only if every point is proved.
"""
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SWEEP_SECONDS = 300
# the sweep of one Farrow output vector took about 4 minutes
CONE_SECONDS = 900


def read_aiger_outputs(path):
    with open(path, 'rb') as aiger:
        header = aiger.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        if latches:
            raise SystemExit('%s: latches in a combinational miter' % path)
        return [int(aiger.readline()) for _ in range(outputs)]


def abc(script, log, seconds):
    try:
        done = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True, timeout=seconds)
        text = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ''
        text = (text.decode(errors='replace') if isinstance(text, bytes) else text) + '\ntimeout after %d s\n' % seconds
        status = 'timeout'
    with open(log, 'w') as out:
        out.write(text)
    return status, text


def prove_group(folder, first, count):
    """Sweeps the cones of outputs first .. first + count - 1 together; the outputs left at constant 0 are proved."""
    result = os.path.join(folder, 'cones', '%d.aig' % first)
    status, _ = abc('&r %s; &cone -O %d -R %d -a; &fraig -x; &w %s' %
                    (os.path.join(folder, 'swept.aig'), first, count, result),
                    os.path.join(folder, 'cones', '%d.log' % first), CONE_SECONDS)
    if status != 0 or not os.path.exists(result):
        return first, [None] * count
    return first, read_aiger_outputs(result)


def prove_cone(folder, index):
    """iprove on one output, for a counterexample or a verdict that the sweep did not reach."""
    log = os.path.join(folder, 'cones', 'single_%d.log' % index)
    cex = os.path.join(folder, 'cones', '%d.cex' % index)
    status, text = abc('&r %s; &cone -O %d -a; &put; iprove; write_cex -n %s' %
                       (os.path.join(folder, 'swept.aig'), index, cex), log, CONE_SECONDS)
    if status != 0:
        return index, 'undecided', 'ABC %s' % ('timed out' if status == 'timeout' else 'exit %s' % status)
    verdicts = re.findall(r'^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)', text, re.M)
    if verdicts == ['UNSATISFIABLE']:
        return index, 'proved', 'iprove'
    if verdicts == ['SATISFIABLE'] and os.path.exists(cex):
        return index, 'differing', cex
    return index, 'undecided', 'ABC: %s' % ', '.join(verdicts or ['no verdict'])


def counterexample(path, input_names, limit=12):
    """Inputs at 1 in a counterexample, registers and ports first."""
    ones = []
    for line in open(path):
        for found in re.finditer(r'pi(\d+)@0=1', line):
            ones.append(input_names[int(found.group(1))])
        if not ones and re.fullmatch(r'[01]+', line.strip()):
            ones = [input_names[i] for i, v in enumerate(line.strip()) if v == '1']
    ones.sort(key=lambda n: (not n.startswith(('R:', 'PI:')), n))
    if not ones:
        return 'counterexample with every input at 0'
    shown = ', '.join(ones[:limit]) + (', ...' if len(ones) > limit else '')
    return 'counterexample with %d inputs at 1: %s' % (len(ones), shown)


def main():
    folder, processes = sys.argv[1], int(sys.argv[2])
    input_names, output_names = [], []
    for line in open(os.path.join(folder, 'miter.map')):
        kind, index, name = line.split(' ', 2)
        (input_names if kind == 'input' else output_names).append(name.strip())
    summary = json.load(open(os.path.join(folder, 'points.json')))

    status, text = abc('&r %s; &ps; &sat -a -z -C 300; &ps; &w %s' % (os.path.join(folder, 'miter.aig'),
                       os.path.join(folder, 'swept.aig')), os.path.join(folder, 'sweep.log'), SWEEP_SECONDS)
    if status != 0 or not os.path.exists(os.path.join(folder, 'swept.aig')):
        print('FAIL rtl_netlist: the sweep of the miter %s' % ('timed out' if status == 'timeout' else 'failed'))
        sys.exit(1)
    outputs = read_aiger_outputs(os.path.join(folder, 'swept.aig'))
    if len(outputs) != len(output_names):
        print('FAIL rtl_netlist: the sweep changed the number of outputs')
        sys.exit(1)
    verdict = {i: ('proved', 'sweep') for i, literal in enumerate(outputs) if literal == 0}
    remaining = [i for i in range(len(outputs)) if i not in verdict]
    swept = len(verdict)

    # the outputs of one register vector share their logic, so their cones are swept together
    groups = []
    for index in remaining:
        vector = re.sub(r'\[\d+\]$', '', output_names[index])
        if groups and groups[-1][0] == vector and index - groups[-1][1] < 256:
            groups[-1][2] = index
        else:
            groups.append([vector, index, index])
    os.makedirs(os.path.join(folder, 'cones'), exist_ok=True)
    single = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=processes) as pool:
        jobs = [pool.submit(prove_group, folder, first, last - first + 1) for _, first, last in groups]
        for job in jobs:
            first, literals = job.result()
            for offset, literal in enumerate(literals):
                if first + offset in verdict:
                    continue
                if literal == 0:
                    verdict[first + offset] = ('proved', 'cone sweep')
                else:
                    single.append(first + offset)
        for index, result, detail in pool.map(lambda i: prove_cone(folder, i), single):
            if result == 'differing':
                detail = counterexample(detail, input_names)
            verdict[index] = (result, detail)

    kinds = {'PO': 'outputs', 'D': 'registers', 'C': 'clocks', 'BI': 'macro inputs', 'K': 'constants/copies'}
    counts = {k: [0, 0] for k in kinds}
    lines = []
    for index, name in enumerate(output_names):
        result, detail = verdict[index]
        group = name.split(':', 1)[0]
        counts[group][1] += 1
        if result == 'proved':
            counts[group][0] += 1
        if result != 'proved':
            lines.append('%-9s %s %s' % (result, name, detail))
    differing = sum(1 for r, _ in verdict.values() if r == 'differing')
    undecided = sum(1 for r, _ in verdict.values() if r == 'undecided')
    problems = summary['problems']
    figures = ', '.join('%s %d/%d' % (kinds[k], counts[k][0], counts[k][1]) for k in kinds)
    line = '%s; undecided %d, differing %d, structural problems %d' % (figures, undecided, differing, len(problems))

    with open(os.path.join(folder, 'points.txt'), 'w') as out:
        out.write('\n'.join(lines + ['problem   ' + p for p in problems]) + '\n')
    with open(os.path.join(folder, 'report.txt'), 'w') as out:
        out.write('miter: %d inputs, %d outputs, %d and-nodes, %d proved by the first pass, %d in %d vector groups, '
                  '%d one by one\n' % (summary['inputs'], len(output_names), summary['and_nodes'], swept,
                                       len(remaining), len(groups), len(single)))
        out.write('registers: %d RTL, %d netlist, %d matched by name\n' %
                  (summary['registers_rtl'], summary['registers_netlist'], summary['matched']))
        out.write('RTL registers tied to a constant (%d): %s\n' %
                  (len(summary['constants']), ' '.join(summary['constants'])))
        out.write('RTL registers tied to a netlist register (%d):\n' % len(summary['copies']))
        for name, partner in summary['copies'].items():
            out.write('  %s = %s\n' % (name, partner))
        out.write('RTL registers left free (%d): %s\n' % (len(summary['free']), ' '.join(summary['free'])))
        out.write('RTL X bits taken as free inputs: %d; RTL nets without a driver taken as free inputs: %d\n' %
                  (summary['rtl_unknown_bits'], summary['rtl_undriven_bits']))
        out.write('netlist X bits and nets without a driver read as 0: %d, %d\n' %
                  (summary['netlist_unknown_bits'], summary['netlist_undriven_bits']))
        out.write('\n'.join(lines[:200] + ['problem   ' + p for p in problems]) + '\n')
        out.write(line + '\n')
    for text in lines[:20] + ['problem   ' + p for p in problems[:20]]:
        if not text.startswith('proved'):
            print(text)
    print('note: %d RTL registers assumed to start at a constant and %d at the value of a netlist register, '
          'then proved to stay there (points K)' % (len(summary['constants']), len(summary['copies'])))
    print('note: %d RTL registers left free (%s); %d RTL X bits and %d undriven RTL nets free, one input per use' %
          (len(summary['free']), ' '.join(summary['free'][:8]) or 'none', summary['rtl_unknown_bits'],
           summary['rtl_undriven_bits']))
    ok = not differing and not undecided and not problems
    print('%s rtl_netlist: %s' % ('PASS' if ok else 'FAIL', line))
    sys.exit(0 if ok else 1)


main()
