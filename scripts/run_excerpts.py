#!/usr/bin/env python3
"""Short excerpts of a one-go run: each level's sign-off checks from its
report.json, the top's fix-stage lines from the make's log, the top's final
figures and the own checks' last lines.
usage: run_excerpts.py BUILD MAKE_LOG TITLE > runs/NAME_reports.txt"""
import glob, json, sys

build, make_log, title = sys.argv[1:4]
print(f"Excerpts of {title}, written by scripts/run_excerpts.py from the")
print("sign-offs' report.json files and the flow's logs; check lines are status, name and items.")
for level in ['group', 'top']:
    report = json.load(open(f'{build}/signoff_{level}/report.json'))
    print(f"\n== tsd_{level} sign-off: SIGNOFF {report['verdict']}")
    for name, check in sorted(report['checks'].items()):
        status = check['status'].upper()
        if status == 'N/A':
            note = '; '.join(check.get('notes', []))
            if name == 'lock':
                note = 'no lock folder beside the clone, so nothing was compared'
            print(f"N/A   {name:12s} {note}")
        else:
            items = check['items']
            passed = sum(1 for item in items if item.get('status', '').lower() == 'pass')
            print(f"{status:5s} {name:12s} {passed} of {len(items)} items passed, {check['seconds']:.0f} s")
    f = report['figures']
    print("figures: setup %.4f ns, hold %.4f ns, IR %.3f%%, mutants %.1f%% / %.1f%%, coverage %.1f%% / %.1f%%" % (
        f['setup_slack_ns'], f['hold_slack_ns'], f['ir_drop_pct'], f['mutants_percent'],
        f['control_mutants_percent'], f['lines_percent'], f['branches_percent']))
print("\n== top fix stage (make log)")
for line in open(make_log):
    if line.startswith('fix'):
        print(line.rstrip())
print("\n== top final stage (logs/6_final.log)")
for line in open(f'{build}/tsd_top/logs/6_final.log'):
    if line.startswith(('setup ', 'worst slack', 'Design area')):
        print(line.rstrip())
print("\n== own checks")
for name in sorted(glob.glob(f'{build}/flat_*.log') + glob.glob(f'{build}/clock_*.log')):
    lines = open(name).read().strip().splitlines()
    if not lines:
        sys.exit(f"run_excerpts: {name} is empty")
    print(lines[-1])
