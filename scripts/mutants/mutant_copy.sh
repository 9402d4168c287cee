#!/usr/bin/env bash
# usage: mutant_copy.sh SOURCE_DIR OUT_DIR NUMBER
set -euo pipefail
source_dir=$1
out_dir=$2
number=$3
table=$(dirname "$0")/mutant_edits.tsv

row=$(awk -F'\t' -v n="$number" '$1 == n' "$table")
if [ -z "$row" ]; then
  echo "mutant $number is not in $table" >&2
  exit 2
fi
file=$(printf '%s\n' "$row" | cut -f2)
old=$(printf '%s\n' "$row" | cut -f4)
new=$(printf '%s\n' "$row" | cut -f5)

rm -rf "$out_dir"
mkdir -p "$out_dir"
for folder in rtl macros model tb; do
  if [ -d "$source_dir/$folder" ]; then
    cp -r "$source_dir/$folder" "$out_dir"/
  fi
done

# the line is found by its text, so the table also serves a source whose lines have moved
target="$out_dir/rtl/$file"
matches=$(grep -cF -- "$old" "$target" || true)
if [ "$matches" != "1" ]; then
  echo "mutant $number: '$old' occurs $matches times in $file" >&2
  exit 2
fi
line=$(grep -nF -- "$old" "$target" | cut -d: -f1)
OLD="$old" NEW="$new" LINE="$line" perl -i -pe 'if ($. == $ENV{LINE}) { s/\Q$ENV{OLD}\E/$ENV{NEW}/ }' "$target"
echo "mutant $number: $file:$line"
diff "$source_dir/rtl/$file" "$target" || true
