#!/usr/bin/env python3
"""Slack before and after the change, the change's own endpoints apart from the rest.

slack_split.py LIMIT_NS OWN_ENDPOINTS LABEL BEFORE AFTER [LABEL BEFORE AFTER ...]
The own endpoints must meet; every other endpoint may lose at most LIMIT_NS.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from slack_changes import read_table  # noqa: E402


def main(limit, own_path, triples):
    own = set(open(own_path).read().split())
    if not own:
        sys.exit(f"{own_path}: no endpoints")
    failed = False
    print(f"{'mode and corner':16} {'paths':6} {'check':6} {'before':>9} {'after':>9} {'change':>9}  endpoint")
    for label, before_path, after_path in triples:
        before = read_table(before_path)
        after = read_table(after_path)
        unknown = own - set(before) - set(after)
        worst = {"own": {}, "other": {}}
        counts = {"own": 0, "other": 0}
        for endpoint in sorted(set(before) | set(after)):
            kind = "own" if endpoint in own else "other"
            old = before.get(endpoint, [None, None])
            new = after.get(endpoint)
            if new is None:
                print(f"{label:16} {kind:6} missing endpoint {endpoint}")
                failed = True
                continue
            counts[kind] += 1
            for index, check in enumerate(("setup", "hold")):
                if new[index] is None:
                    if old[index] is not None:
                        print(f"{label:16} {kind:6} {check:6} {old[index]:9.4f} {'-':>9}            {endpoint}")
                        failed = True
                    continue
                if kind == "own":
                    change = new[index] - old[index] if old[index] is not None else None
                    if worst["own"].get(check) is None or new[index] < worst["own"][check][1]:
                        worst["own"][check] = (old[index], new[index], endpoint)
                    if new[index] < 0:
                        failed = True
                    if change is None or abs(change) >= 0.00005 or new[index] < 0:
                        text = f"{change:+9.4f}" if change is not None else f"{'new':>9}"
                        old_text = f"{old[index]:9.4f}" if old[index] is not None else f"{'-':>9}"
                        print(f"{label:16} {kind:6} {check:6} {old_text} {new[index]:9.4f} {text}  {endpoint}")
                    continue
                if old[index] is None:
                    print(f"{label:16} {kind:6} {check:6} {'-':>9} {new[index]:9.4f}       new  {endpoint}")
                    failed = True
                    continue
                change = new[index] - old[index]
                if change < worst["other"].get(check, (0.0,))[0]:
                    worst["other"][check] = (change, endpoint)
                if abs(change) >= 0.00005:
                    print(f"{label:16} {kind:6} {check:6} {old[index]:9.4f} {new[index]:9.4f} {change:+9.4f}  {endpoint}")
                if change < -limit:
                    failed = True
        summary = [f"{label}: {counts['own']} own endpoints ({len(unknown)} not timed)"]
        for check in ("setup", "hold"):
            if check in worst["own"]:
                old, new, endpoint = worst["own"][check]
                old_text = f"{old:.4f}" if old is not None else "-"
                summary.append(f"own worst {check} {old_text} -> {new:.4f} ns ({endpoint})")
        summary.append(f"{counts['other']} other endpoints")
        for check in ("setup", "hold"):
            change, endpoint = worst["other"].get(check, (0.0, "-"))
            summary.append(f"other worst {check} change {change:+.4f} ns ({endpoint})")
        print("; ".join(summary))
    if failed:
        print(f"SLACK SPLIT FAIL: an own endpoint fails, or another endpoint lost more than {limit} ns or is missing")
        return 1
    print(f"SLACK SPLIT PASS: own endpoints meet, no other endpoint lost more than {limit} ns")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) < 5 or (len(arguments) - 2) % 3:
        sys.exit(__doc__)
    sys.exit(main(float(arguments[0]), arguments[1],
                  [tuple(arguments[i:i + 3]) for i in range(2, len(arguments), 3)]))
