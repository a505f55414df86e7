import json
import sys

design = json.load(open("design.json"))
key = sys.argv[1] if len(sys.argv) > 1 else "files"
if key == "files":
    print(" ".join(design["files"]))
elif key == "bench":
    print(" ".join(design["bench"]["files"]))
else:
    sys.exit(f"design_files.py: unknown list {key}")
