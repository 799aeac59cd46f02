#!/usr/bin/env python3
# =============================================================================
# compare_models.py : arcs of two timing models of the block
# =============================================================================

# Usage: compare_models.py OLD.lib NEW.lib. Non-scan pins must keep their arcs
# within 1%, and every scan and test pin must have an arc in NEW.
import re, sys

def arcs(path):
    text = open(path).read()
    result = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        sys.exit(f"{path}: no pin groups")
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        entries = result.setdefault(match.group(1), {})
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not kind:
                sys.exit(f"{path}: pin {match.group(1)}: timing group without timing_type")
            key = (related.group(1) if related else "-", kind.group(1))
            tables = {}
            for table in re.finditer(r'(\w+)\((?:scalar|template_\d+)\)\s*\{(.*?)\}', group, re.S):
                values = re.search(r'values\("([^"]+)"\)', table.group(2))
                tables[table.group(1)] = [float(v) for v in values.group(1).split(',')]
            if key in entries:
                sys.exit(f"{path}: pin {match.group(1)}: two {key} arcs")
            entries[key] = tables
    return result

old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
scan = re.compile(r'^(scan_in|scan_out)\[\d+\]$|^(scan_en|test_mode)$')
supplies = {"VDD", "VSS"}
new_text = open(sys.argv[2]).read()
for supply in supplies:
    state = "pg_pin" if f'pg_pin("{supply}")' in new_text else "missing"
    print(f"{'PASS' if state == 'pg_pin' else 'FAIL'} supply {supply}: {state} in new")
old = {k: v for k, v in old.items() if k not in supplies}
worst, failures = 0.0, 0
worst_within, where_within = 0.0, 'none'
failed_pins = set()
for pin in sorted(set(old) | set(new)):
    if scan.match(pin):
        continue
    a, b = old.get(pin), new.get(pin)
    if a is None or b is None:
        print(f"FAIL pin {pin}: only in {'new' if a is None else 'old'}"); failures += 1; continue
    if set(a) != set(b):
        print(f"FAIL pin {pin}: arcs old {sorted(a)} new {sorted(b)}"); failures += 1
    for key in set(a) & set(b):
        if set(a[key]) != set(b[key]):
            print(f"FAIL pin {pin} {key}: tables old {sorted(a[key])} new {sorted(b[key])}"); failures += 1
        for table in set(a[key]) & set(b[key]):
            for x, y in zip(a[key][table], b[key][table]):
                change = abs(y - x) / max(abs(x), 1e-3)
                if change > worst:
                    worst, where = change, f"{pin} {key} {table} {x} -> {y}"
                if change <= 0.01 and change > worst_within:
                    worst_within, where_within = change, f"{pin} {key} {table} {x} -> {y}"
                if change > 0.01:
                    print(f"FAIL pin {pin} {key} {table}: {x} -> {y} ({100*change:.2f}%)"); failures += 1
print(f"worst change within 1%: {100*worst_within:.3f}% ({where_within})")
print(f"func pins compared: {len([p for p in old if not scan.match(p)])}, worst relative change {100*worst:.3f}% ({where if worst else 'none'})")
for pin in sorted(new):
    if scan.match(pin):
        kinds = sorted(set(f"{k[1]}/{k[0]}" for k in new[pin]))
        print(f"{'PASS' if kinds else 'FAIL'} scan pin {pin}: {len(new[pin])} arcs {kinds}")
        failures += 0 if kinds else 1
print("RESULT", "FAIL" if failures else "PASS", failures)
sys.exit(1 if failures else 0)
