# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================

import argparse
import json
import sys

PATH_KEYS = ["files", "inc", "verilog", "spec", "model"]
BENCH_KEYS = ["files", "inc", "data"]
FLOW_KEYS = ["config", "sdc"]


def prefixed(value, prefix):
    if value is None:
        return None
    if isinstance(value, list):
        return [prefix + item for item in value]
    return prefix + value


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a copy of the sources.")
    parser.add_argument("--design", required=True, help="design.json of the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project root")
    parser.add_argument("--runs", nargs="+", help="keep only these bench runs, by their plusargs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"

    for key in PATH_KEYS:
        if key in design:
            design[key] = prefixed(design[key], prefix)
    for section, keys in (("bench", BENCH_KEYS), ("flow", FLOW_KEYS)):
        for key in keys:
            if design.get(section) and key in design[section]:
                design[section][key] = prefixed(design[section][key], prefix)
    if args.runs:
        plusargs = design.get("bench", {}).get("plusargs", [])
        unknown = [run for run in args.runs if run not in plusargs]
        if unknown:
            print(f"eco_design: no bench run {' '.join(unknown)}", file=sys.stderr)
            return 1
        design["bench"]["plusargs"] = [run for run in plusargs if run in args.runs]
    if design.get("lineage") and design["lineage"].get("documents"):
        design["lineage"]["documents"] = prefixed(design["lineage"]["documents"], prefix)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
