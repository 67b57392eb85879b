#!/usr/bin/env python3
"""Samples every process below a root pid and writes, for each one that reached MIN_GB of
resident memory, its start and end (as sampled), wall time, peak resident memory (VmHWM) and
command line to a TSV file. Run records take their per-process peaks from it.

    scripts/memwatch.py ROOT_PID OUT.tsv [PERIOD_S] [MIN_GB]
"""
import os
import sys
import time

root = int(sys.argv[1])
out = sys.argv[2]
period = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
min_kb = float(sys.argv[4]) * 1048576 if len(sys.argv) > 4 else 0.5 * 1048576
tags = ('FLOW_VARIANT', 'RUN_LOG_NAME_STEM', 'ECO_STEP', 'ECO_PASS', 'ECO_CHECK_REPORT')
seen = {}


def children_map():
    result = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                stat = handle.read()
        except OSError:
            continue
        parent = int(stat.rsplit(')', 1)[1].split()[1])
        result.setdefault(parent, []).append(int(entry))
    return result


def descendants(tree, pid):
    found, stack = [], [pid]
    while stack:
        for child in tree.get(stack.pop(), []):
            found.append(child)
            stack.append(child)
    return found


def describe(pid):
    with open(f'/proc/{pid}/cmdline') as handle:
        command = ' '.join(handle.read().split('\0')).strip()
    env = {}
    try:
        with open(f'/proc/{pid}/environ') as handle:
            for item in handle.read().split('\0'):
                if '=' in item:
                    key, value = item.split('=', 1)
                    env[key] = value
    except OSError:
        pass
    tag = ' '.join(f'{key}={env[key]}' for key in tags if key in env)
    return command[:300] + (' | ' + tag if tag else '')


def write():
    with open(out + '.tmp', 'w') as handle:
        handle.write('pid\tstart\tend\twall_s\tpeak_GB\tcommand\n')
        for pid, record in sorted(seen.items(), key=lambda item: item[1]['start']):
            if record['peak'] < min_kb:
                continue
            handle.write('%d\t%s\t%s\t%.0f\t%.2f\t%s\n' % (
                pid, time.strftime('%H:%M:%S', time.gmtime(record['start'])),
                time.strftime('%H:%M:%S', time.gmtime(record['end'])),
                record['end'] - record['start'], record['peak'] / 1048576, record['command']))
    os.replace(out + '.tmp', out)


while os.path.exists(f'/proc/{root}'):
    now = time.time()
    for pid in descendants(children_map(), root):
        try:
            with open(f'/proc/{pid}/status') as handle:
                status = handle.read()
            if 'VmHWM:' not in status:
                continue
            peak = int(status.split('VmHWM:')[1].split()[0])
            if pid not in seen:
                seen[pid] = {'start': now, 'end': now, 'peak': peak, 'command': describe(pid)}
            record = seen[pid]
            record['end'] = now
            record['peak'] = max(record['peak'], peak)
        except (OSError, ValueError, IndexError):
            continue
    write()
    time.sleep(period)
write()
