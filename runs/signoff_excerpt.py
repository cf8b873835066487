#!/usr/bin/env python3
"""Verdict lines of a sign-off run, rebuilt from its report.json: python3 runs/signoff_excerpt.py OUT FILE HEADER."""

import json, os, sys
out, name, header = sys.argv[1], sys.argv[2], sys.argv[3]
r = json.load(open(out + '/report.json'))
# Sign-off names its own files by absolute path, through any link in the build folder; the excerpt names
# them from the checkout.
shown = os.path.relpath(out)
roots = sorted({os.path.realpath(out), os.path.abspath(out)}, key=len, reverse=True)
def relative(text):
    for root in roots:
        text = text.replace(root, shown)
    return text
lines = [header, '']
lines.append(f"signoff: {r['name']} ({r['top']}), verdict {r['verdict']}{', release bars' if r.get('release') else ''}")
order = list(r['checks'].items())
for check, c in order:
    items = c.get('items', [])
    passed = sum(1 for i in items if i['status'] == 'pass')
    status = c['status'].upper()
    if status in ('N/A', 'NA'):
        notes = c.get('notes', [])
        lines.append(f"N/A   {check:12s} {relative(notes[0]) if notes else ''}")
        for n in notes[1:]:
            lines.append(f"        note: {relative(n)}")
        continue
    else:
        lines.append(f"{status:5s} {check:12s} {passed} of {len(items)} items passed, {c.get('seconds', 0):.0f} s")
    for n in c.get('notes', []):
        lines.append(f"        note: {relative(n)}")
    for i in items:
        if i['status'] != 'pass':
            lines.append(f"        {i['status']} {i['name']}: {relative(i['text'])}")
figs = r['figures']
keep = ['period_ns', 'setup_slack_ns', 'hold_slack_ns', 'power_mw', 'leakage_power_mw', 'ir_drop_pct', 'clock_skew_ns',
        'clock_latency_ns', 'synth_cells', 'cell_area_um2', 'die_area_um2', 'drc_violations', 'bench_pass_cycles',
        'bench_cand_stall_cycles', 'rtl_simulation_s', 'mutants_percent', 'control_mutants_percent']
lines.append('figures: ' + ' '.join(f"{k}={figs[k]:.5g}" if isinstance(figs[k], float) else f"{k}={figs[k]}" for k in keep if k in figs))
open(name, 'w').write('\n'.join(lines) + '\n')
