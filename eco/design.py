#!/usr/bin/env python3
"""Write the design description of the patched copy of the RTL, model and testbench.

The copy lies in a folder of the build, and every path of the design description counts from
the project's root, so each file path of the copy's design.json gets the copy's folder in front.
The interface specification stays the project's own.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"

    def moved(paths):
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    design["model"] = prefix + design["model"]
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"].get("inc", []))
    design["bench"]["data"] = moved(design["bench"].get("data", []))
    if not design["files"] or not design["bench"]["files"]:
        sys.exit("design: the patched copy lists no files")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design: %d RTL and %d bench files under %s" % (len(design["files"]), len(design["bench"]["files"]), prefix))


if __name__ == "__main__":
    main()
