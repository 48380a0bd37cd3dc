import argparse
import json
import os
from pathlib import Path

parser = argparse.ArgumentParser(description="design file of the patched copy of the sources, from the level's own")
parser.add_argument("design", help="the level's design file")
parser.add_argument("source", help="the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = Path.cwd()
source = Path(args.source).resolve()
prefix = os.path.relpath(source, root)
design = json.loads(Path(args.design).read_text())


def moved(name):
    return f"{prefix}/{name}"


# the frozen order stays, and files that the patches add go in name order ahead of the top's
def patched(names, folder):
    kept = [name for name in names if (source / name).is_file()]
    added = sorted(f"{folder}/{path.name}" for path in (source / folder).glob("*.sv") if not (root / folder / path.name).exists())
    return [moved(name) for name in kept[:-1] + added + kept[-1:]]


design["files"] = patched(design["files"], "rtl")
design["inc"] = [moved(name) for name in design.get("inc") or []]
design["model"] = moved(design["model"])

# the bench runs from the project's root, so it is told where the copy's cases are
bench = design["bench"]
bench["files"] = patched(bench["files"], "tb")
bench["inc"] = [moved(name) for name in bench.get("inc") or []]
bench["data"] = [moved(name) for name in bench.get("data") or []]
bench["defines"] = (bench.get("defines") or {}) | {"SPMV_CASES": f'"{prefix}/tests/cases/"'}

# the completed-job count adds the run of short jobs back to back, which takes a third of the
# release's runs' time again (0.5 s against 1.6 s at six rows)
bench["plusargs"] = bench["plusargs"] + ["+test=jobs"]
bench["seconds"] = bench["seconds"] + 3

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.with_suffix(".new").write_text(json.dumps(design, indent=2) + "\n")
out.with_suffix(".new").replace(out)
