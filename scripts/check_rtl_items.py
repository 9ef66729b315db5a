"""Reads the report of the sign-off command's RTL comparison (--only rtl) and passes only if
every comparison item passed: ports, outputs, registers, clocks, resets and macros. The one
item it sets aside is the pending-list item that asks for the rtl row to go, since the row
stays for the final netlist while this comparison runs on an earlier database.

Exit status: 0 pass, 1 fail, 2 could not judge (no report, no rtl check, an item missing or an
item that is neither passed nor failed)."""
import json
import sys

ITEMS = ("ports", "outputs", "registers", "clocks", "resets", "macros")
STALE_ROW = "nothing fails under the pending row"


def main():
    if len(sys.argv) != 2:
        print("usage: check_rtl_items.py REPORT_JSON")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ERROR rtl items: cannot read {sys.argv[1]}: {error}")
        return 2
    check = report.get("checks", {}).get("rtl") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        print("ERROR rtl items: the report holds no rtl check")
        return 2
    status = {}
    failed = []
    for item in check["items"]:
        name, state, text = item.get("name"), item.get("status"), item.get("text", "")
        if name == "pending/*" and state == "fail" and STALE_ROW in text:
            print(f"set aside: {name}: {text}")
            continue
        if state not in ("pass", "fail"):
            print(f"ERROR rtl items: item {name} has status {state}")
            return 2
        status[name] = state
        print(f"{state}: {name}: {text}")
        if state == "fail":
            failed.append(name)
    missing = [name for name in ITEMS if name not in status]
    if missing:
        print(f"ERROR rtl items: no item {', '.join(missing)} in the report")
        return 2
    if failed:
        print(f"FAIL rtl items: {', '.join(failed)} failed")
        return 1
    print(f"PASS rtl items: {', '.join(ITEMS)} passed")
    return 0


sys.exit(main())
