"""Point a copied design description at the copy's own sources.

Usage: relocate_design.py COPY_FOLDER
The RTL, bench and model paths of COPY_FOLDER/design.json are given from the
project's root, so they gain the copy's folder as a prefix. The specification
and the flow stay where they are.
"""
import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
path = folder / "design.json"
design = json.loads(path.read_text())


def moved(name):
    target = folder / name
    if not target.exists():
        sys.exit(f"relocate_design.py: {target} does not exist")
    return str(target)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
