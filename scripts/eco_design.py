#!/usr/bin/env python3
"""Design description of a patched copy"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Points a copied design.json at the copy's RTL and bench")
    parser.add_argument("copy", help="folder of the copy, relative to the repository's root")
    parser.add_argument("--metal-revision", type=int, required=True,
                        help="the change's metal revision, which the bench expects ID to read")
    args = parser.parse_args()
    copy = pathlib.PurePosixPath(args.copy)
    path = pathlib.Path(copy / "design.json")
    if not path.is_file():
        print(f"eco_design: FAIL: {path} is missing")
        return 1
    design = json.loads(path.read_text())

    # Sources and include folders come from the copy, which holds every
    # file that a patch may change. Test data, model and documents stay.
    def moved(entries):
        found = []
        for entry in entries or []:
            if not pathlib.Path(copy / entry).exists():
                print(f"eco_design: FAIL: {entry} is not in {copy}")
                sys.exit(1)
            found.append(str(copy / entry))
        return found

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc"))
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"].get("inc"))

    # The bench expects the change's metal revision in ID, and the base's
    # revision 0 when no define is given.
    if not 0 < args.metal_revision < 16:
        print(f"eco_design: FAIL: metal revision {args.metal_revision} is not 1 to 15")
        return 1
    design["bench"]["defines"] = design["bench"].get("defines", []) + [f"BENCH_METAL_REVISION={args.metal_revision}"]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {path} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {copy}, metal revision {args.metal_revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
