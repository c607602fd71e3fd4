"""Stuck-at test coverage of every level against its target."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

CLASSES = ("DT", "DI", "UT", "UB", "UR", "SP", "AU", "AB", "ND")
SCOPES = {"gsd_partition": ("gsd_partition",), "gsd_top": ("top logic", "partitions", "block")}

parser = argparse.ArgumentParser()
parser.add_argument("--min", type=float, required=True)
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

failures = 0
for path in args.reports:
    try:
        report = json.load(open(path))
        scopes = SCOPES[report["design"]]
    except (OSError, ValueError, KeyError) as error:
        print("atpg check: cannot read %s (%s)" % (path, error))
        failures += 1
        continue
    for scope in scopes:
        figures = report.get("scopes", {}).get(scope)
        if figures is None:
            print("atpg check: %s has no scope %s" % (path, scope))
            failures += 1
            continue
        classes = figures.get("classes", {})
        missing = [code for code in CLASSES if code not in classes]
        for code in missing:
            print("atpg check: %s: no count of class %s" % (scope, code))
        if missing:
            failures += 1
            continue
        faults = sum(classes[code] for code in CLASSES)
        untestable = classes["UT"] + classes["UB"] + classes["UR"] + classes["SP"]
        if faults != figures["faults"] or faults <= untestable:
            print("atpg check: %s: %d faults in the classes against %d" % (scope, faults, figures["faults"]))
            failures += 1
            continue

        # the spare class holds the faults of the listed spare cells alone
        listed = figures.get("spare_cells")
        if not isinstance(listed, list):
            print("atpg check: %s: no list of spare cells" % scope)
            failures += 1
            continue
        strangers = [name for name in listed if not spares.NAME.match(spares.leaf(name))]
        for name in strangers[:10]:
            print("atpg check: %s: %s in class SP is no spare cell" % (scope, name))
        if strangers or bool(classes["SP"]) != bool(listed):
            if not strangers:
                print("atpg check: %s: %d faults in class SP of %d spare cells" % (scope, classes["SP"], len(listed)))
            failures += 1
            continue

        coverage = 100.0 * (classes["DT"] + classes["DI"]) / (faults - untestable)
        verdict = "passed" if coverage >= args.min else "FAIL"
        print("atpg check: %s: test coverage %.2f%% %s %g%%, %d faults, %d faults of %d unused spare cells "
              "left out, %d aborted, %d not detected, %s"
              % (scope, coverage, "is under" if coverage < args.min else "meets", args.min, faults,
                 classes["SP"], len(listed), classes["AB"], classes["ND"], verdict))
        if coverage < args.min:
            failures += 1
if failures:
    print("atpg check: FAIL, %d problems" % failures)
    sys.exit(1)
print("atpg check: passed")
