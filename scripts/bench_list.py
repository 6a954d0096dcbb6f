import json
import sys

# one line a sign-off bench run: a log name, then its plusargs
with open(sys.argv[1]) as handle:
    runs = json.load(handle)["bench"]["plusargs"]
if not runs:
    sys.exit("no bench runs in " + sys.argv[1])
for args in runs:
    words = dict(word[1:].split("=", 1) for word in args.split() if word.startswith("+") and "=" in word)
    name = words["test"] + (("_seed" + words["seed"]) if "seed" in words else "")
    print(name, args)
