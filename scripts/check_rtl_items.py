"""Reads the report of one of the sign-off command's comparisons (--only rtl or --only equiv;
rtl when no name is given) and passes only if every comparison item passed: ports, outputs,
registers, clocks, resets and macros. The one item it sets aside is the pending-list item that
asks for the check's row to go, since the row stays for the final netlist while this comparison
runs on another database.

Exit status: 0 pass, 1 fail, 2 could not judge (no report, no such check, an item missing or an
item that is neither passed nor failed)."""
import json
import sys

ITEMS = ("ports", "outputs", "registers", "clocks", "resets", "macros")
STALE_ROW = "nothing fails under the pending row"


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_rtl_items.py REPORT_JSON [rtl|equiv]")
        return 2
    name = sys.argv[2] if len(sys.argv) == 3 else "rtl"
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ERROR {name} items: cannot read {sys.argv[1]}: {error}")
        return 2
    check = report.get("checks", {}).get(name) if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        print(f"ERROR {name} items: the report holds no {name} check")
        return 2
    status = {}
    failed = []
    for item in check["items"]:
        item_name, state, text = item.get("name"), item.get("status"), item.get("text", "")
        if item_name == "pending/*" and state == "fail" and STALE_ROW in text:
            print(f"set aside: {item_name}: {text}")
            continue
        if state not in ("pass", "fail"):
            print(f"ERROR {name} items: item {item_name} has status {state}")
            return 2
        status[item_name] = state
        print(f"{state}: {item_name}: {text}")
        if state == "fail":
            failed.append(item_name)
    missing = [item_name for item_name in ITEMS if item_name not in status]
    if missing:
        print(f"ERROR {name} items: no item {', '.join(missing)} in the report")
        return 2
    if failed:
        print(f"FAIL {name} items: {', '.join(failed)} failed")
        return 1
    print(f"PASS {name} items: {', '.join(ITEMS)} passed")
    return 0


sys.exit(main())
