#!/usr/bin/env python3
# ==============================================================================
# check_grades.py : each chip configuration reads its partition's run of its
#                   own speed grade
# ==============================================================================
#
# A chip configuration counts a hardened partition with the power and the
# verdict of that partition's sign-off run. Both grades' runs of the partition
# stand side by side under the build folder, so a configuration that names no
# run for its partition may read the other grade's. This check reads every
# sign-off configuration in a folder, follows its includes, and requires that
# each [[macro]] with a GDS of the project's own names a report, and that the
# report is the run of the partition's configuration with the same limits
# file suffix (none for 85 MHz, _100 for 100 MHz) as the configuration itself.
#
# Exit 0 when every configuration holds, 1 when one does not, 2 when a file
# cannot be read.

import argparse
import os
import sys
import tomllib


def load(path, root, seen=None):
    """The configuration at path with its includes, as a list of tables."""
    seen = seen or set()
    if path in seen:
        raise ValueError(f"{path}: include loop")
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    tables = [(path, data)]
    for name in data.get("include", []):
        tables += load(os.path.join(root, name), root, seen)
    return tables


def grade(tables):
    """Suffix of the limits file that the configuration includes."""
    suffixes = set()
    for _, data in tables:
        for name in data.get("include", []):
            base = os.path.basename(name)
            if base.endswith(".limits.toml"):
                level = base[: -len(".limits.toml")]
                suffixes.add("_100" if level.endswith("_100") else "")
    if len(suffixes) != 1:
        return None
    return suffixes.pop()


def check(folder, root):
    failures = []
    checked = 0
    configs = sorted(
        name for name in os.listdir(folder)
        if name.endswith(".toml") and not name.endswith(".limits.toml")
    )
    for name in configs:
        path = os.path.join(folder, name)
        tables = load(path, root)
        macros = [
            (source, macro)
            for source, data in tables
            for macro in data.get("macro", [])
            if "gds" in macro and macro["gds"].startswith("build/")
        ]
        if not macros:
            continue
        suffix = grade(tables)
        if suffix is None:
            failures.append(f"{name}: no single limits file gives its grade")
            continue
        for source, macro in macros:
            checked += 1
            partition = macro["name"] + suffix
            expected = f"build/signoff/{partition}/report.json"
            report = macro.get("report")
            where = os.path.relpath(source, root)
            if report is None:
                failures.append(
                    f"{name}: macro {macro['name']} ({where}) names no report; "
                    f"expected {expected}")
            elif os.path.normpath(report) != expected:
                failures.append(
                    f"{name}: macro {macro['name']} ({where}) reads {report}; "
                    f"expected {expected}")
            elif not os.path.exists(os.path.join(root, "signoff", partition + ".toml")):
                failures.append(
                    f"{name}: no configuration signoff/{partition}.toml for the report")
            else:
                print(f"check_grades: {name}: {macro['name']} reads {report}")
    return checked, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="signoff",
                        help="folder of the sign-off configurations")
    parser.add_argument("--root", default=".",
                        help="project root, against which includes are read")
    args = parser.parse_args()
    try:
        checked, failures = check(args.folder, args.root)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_grades: cannot read: {error}")
        return 2
    for failure in failures:
        print(f"check_grades: FAIL {failure}")
    if checked == 0 and not failures:
        print("check_grades: no configuration with a partition was found")
        return 2
    if failures:
        return 1
    print(f"check_grades: PASS ({checked} partition entries)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
