#!/usr/bin/env python3
"""Design description of a patched copy: source paths lead into the copy."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json inside the copy")
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    def inside(paths):
        moved = [os.path.join(arguments.copy, path) for path in paths]
        for path in moved:
            if not os.path.exists(path):
                raise SystemExit(f"copy_design: {path} does not exist")
        return moved

    design["files"] = inside(design["files"])
    design["inc"] = inside(design["inc"])
    design["bench"]["files"] = inside(design["bench"]["files"])
    design["bench"]["inc"] = inside(design["bench"]["inc"])
    design["bench"]["data"] = inside(design["bench"].get("data", []))
    design["model"] = inside([design["model"]])[0]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
