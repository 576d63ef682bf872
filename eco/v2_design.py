#!/usr/bin/env python3
# Version-2 design description
import argparse
import json
import os


def relocate(path, source_dir):
    return os.path.join(source_dir, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL, bench, cases and model at the patched copies
    design["files"] = [relocate(path, args.source_dir) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.source_dir) for path in bench["files"]]
    bench["data"] = [relocate(path, args.source_dir) for path in bench["data"]]
    design["model"] = relocate(design["model"], args.source_dir)

    # Give every run the folder of the version-2 cases
    cases = relocate("tests/cases", args.source_dir)
    bench["plusargs"] = ["%s +cases=%s" % (plusargs, cases) for plusargs in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("v2_design: %s names %d RTL files under %s" % (args.out, len(design["files"]), args.source_dir))


if __name__ == "__main__":
    main()
