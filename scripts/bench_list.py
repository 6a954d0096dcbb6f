import json
import sys
import tomllib

# bench_list.py DESIGN CONFIG [--extra]
# One line a bench run, a log name and then its plusargs: the sign-off list of DESIGN, then the extra bench of
# the sign-off configuration CONFIG and the files it includes. --extra gives the extra bench alone.
if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--extra"]):
    sys.exit("usage: bench_list.py DESIGN CONFIG [--extra]")
design_path, config_path = sys.argv[1:3]
extra_only = len(sys.argv) == 4

with open(design_path) as handle:
    bench = json.load(handle)["bench"]
if not bench["plusargs"]:
    sys.exit("no bench runs in " + design_path)


def extra_bench(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = []
    for name in config.get("include", []):
        entries += extra_bench(name)
    return entries + [(path, entry) for entry in config.get("extra_bench", [])]


# every run is taken from one build of the sign-off bench
extra = []
for path, entry in extra_bench(config_path):
    if entry.get("top") != bench["top"] or entry.get("files") != bench["files"]:
        sys.exit(f"the extra bench in {path} is not the bench of {design_path} (top and files differ)")
    extra += entry.get("plusargs", [])

names = set()
for args in extra if extra_only else bench["plusargs"] + extra:
    words = dict(word[1:].split("=", 1) for word in args.split() if word.startswith("+") and "=" in word)
    name = words["test"] + (("_seed" + words["seed"]) if "seed" in words else "")
    if name in names:
        sys.exit(f"two bench runs are named {name}")
    names.add(name)
    print(name, args)
