#!/usr/bin/env python3
# ==============================================================
# flat_report.py   Verdict of the flat timing sessions
# ==============================================================

import re
import sys

NO_PATH_PS = 1e20
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def session(path):
    """Slack lines of one session's log, or the reason it can't be read."""
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        return None, f"no log ({error})"
    errors = [line for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error:)", line)]
    if errors:
        return None, errors[0].strip()
    if "flat: done" not in text:
        return None, "the session did not finish"
    slacks = {}
    for line in text.splitlines():
        if line.startswith("flat: ") and line.split()[1] not in ("parasitics", "done"):
            match = re.match(r"^flat: (\w+) (slow|fast) (setup|hold) (\S+)$", line)
            if not match:
                return None, f"unparsed line: {line}"
            mode, corner, check, value = match.groups()
            try:
                slacks[(mode, corner, check)] = float(value)
            except ValueError:
                return None, f"unparsed slack: {line}"
    source = re.search(r"^flat: parasitics (.+)$", text, re.MULTILINE)
    unannotated = re.search(r"(\d+) nets have no parasitics", text)
    return {"slacks": slacks, "source": source.group(1) if source else None,
            "unannotated": int(unannotated.group(1)) if unannotated else 0}, None


def main(args):
    # --hold-min PS: the least hold slack that passes (0 unless given)
    hold_min = 0.0
    if len(args) >= 2 and args[0] == "--hold-min":
        try:
            hold_min = float(args[1])
        except ValueError:
            print(f"FAIL --hold-min: not a number: {args[1]}")
            return 1
        args = args[2:]
    logs = args
    failed = 0
    sources = set()
    rows = []
    for path in logs:
        match = re.search(r"(\w+)\.(slow|fast)\.log$", path)
        if not match:
            print(f"FAIL {path}: not named MODE.CORNER.log")
            failed += 1
            continue
        mode, corner = match.groups()
        result, reason = session(path)
        if result is None:
            print(f"FAIL {mode} {CORNER_NAMES[corner]}: {reason}")
            failed += 1
            continue
        sources.add(result["source"])
        for check in CHECKS[corner]:
            slack = result["slacks"].get((mode, corner, check))
            if slack is None:
                verdict, shown = "FAIL no figure", "-"
            elif abs(slack) >= NO_PATH_PS:
                verdict, shown = "FAIL no path timed", "-"
            else:
                floor = hold_min if check == "hold" else 0.0
                if slack >= floor:
                    verdict = "PASS"
                else:
                    verdict = "FAIL negative slack" if slack < 0 else f"FAIL below {floor:g} ps"
                shown = f"{slack:.1f}"
            failed += verdict != "PASS"
            rows.append((mode, CORNER_NAMES[corner], check, shown, result["unannotated"], verdict))
    if None in sources or len(sources) > 1:
        print(f"FAIL parasitics: sessions read {sorted(str(source) for source in sources)}")
        failed += 1
    print(f"parasitics: {', '.join(sorted(str(source) for source in sources))}")
    print(f"least hold slack that passes: {hold_min:g} ps")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'worst ps':>9} {'unannotated':>11}  result")
    for mode, corner, check, shown, unannotated, verdict in rows:
        print(f"{mode:<6} {corner:<6} {check:<6} {shown:>9} {unannotated:>11}  {verdict}")
    print(f"flat-timing: {len(rows) - sum(row[5] != 'PASS' for row in rows)} passed, {failed} failed")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
