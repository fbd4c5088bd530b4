#!/bin/bash
# =============================================================================
# frozen_rtl.sh: frozen RTL with prefixed module names
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: frozen_rtl.sh OUT_DIR [COMMIT]}
commit=${2:-b32d792}
prefix=frozen_

rm -rf $out
mkdir -p $out

files=$(git ls-tree --name-only $commit rtl/ | grep '\.sv$')
[ -n "$files" ] || { echo "no RTL at $commit"; exit 1; }

# ---- Extract
for file in $files; do
  git show $commit:$file > $out/$prefix$(basename $file)
done

# ---- Rename every module and package
# Whole words only, so that prd does not match inside prd_lane.
names=$(grep -hoE '^\s*(module|package)\s+\w+' $out/*.sv | awk '{print $2}' | sort -u)
[ -n "$names" ] || { echo "no module found in $out"; exit 1; }
script=$out/rename.sed
: > $script
for name in $names; do
  echo "s/\\b$name\\b/$prefix$name/g" >> $script
done
sed -i -f $script $out/*.sv

ls $out/*.sv > $out/files.txt
echo "frozen RTL of $commit in $out: $(wc -l < $out/files.txt) files, $(echo $names | wc -w) modules and packages"
