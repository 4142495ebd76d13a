#!/usr/bin/env python3
"""Pass or fail of sign-off's rtl check on the database with the scan inputs moved back to D."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a signoff run with --only rtl")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["rtl"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"rtl_result: can't read the rtl check from {args.report}: {error}")
        return 1

    # The pending row of the stitched database has nothing to cover here, so only its own item may fail.
    judged = [item for item in items if not item["name"].startswith("pending/")]
    failed = [item for item in judged if item["status"] != "pass"]
    names = {item["name"] for item in judged}
    if "registers" not in names or "outputs" not in names:
        print(f"rtl_result: the rtl check has no registers or outputs item ({sorted(names)})")
        return 1
    for item in failed:
        print(f"rtl_result: {item['name']} {item['status']}: {item.get('text', '')}")
    print(f"rtl_result: {len(judged) - len(failed)} of {len(judged)} items pass with the scan inputs on D")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
