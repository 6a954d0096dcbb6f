#!/bin/bash
# Run one unit bench on a broken copy of one RTL file, which must fail with a given line:
# unit_case.sh FOLDER SED FILE TOP LINE FILES...
# FILE is replaced by its copy in FILES, the log is FOLDER.log, and the line is a basic regular expression.
out=$1
case=$2
file=$3
top=$4
line=$5
shift 5

mkdir -p "$out"
copy=$out/$(basename "$file")
if ! sed -f "$case" "$file" > "$copy"; then
  echo "FAIL unit case: sed -f $case failed on $file"; exit 1
fi
if cmp -s "$file" "$copy"; then
  echo "FAIL unit case: $case changes nothing in $file"; exit 1
fi

files=()
for name in "$@"; do
  if [ "$name" = "$file" ]; then files+=("$copy"); else files+=("$name"); fi
done

if bash "$(dirname "$0")/unit_runs.sh" "$out" "$top" "${files[@]}" > "$out.log" 2>&1; then
  echo "FAIL unit case: $top passed on the copy made by $case, see $out.log"; exit 1
fi
if ! grep -q "$line" "$out.log"; then
  echo "FAIL unit case: '$line' not in $out.log"; exit 1
fi
echo "bad case shown: $(grep -m1 "$line" "$out.log")"
