#!/usr/bin/env bash
# Cell list test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
script=scripts/cell_list.py
cases=tests/cases/cell_list
work=build/cells/test
failures=0

rm -rf "$work"
mkdir -p "$work"

# Run one case and compare the exit code and the expected error.
# Arguments: name, expected exit (0 or 1), error text or empty, then the script's arguments.
check() {
  local name=$1 want=$2 error=$3
  shift 3
  echo "cell_list_test: $name"
  python3 "$script" --out "$work/$name" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$want" -eq 0 ] && [ "$got" -ne 0 ]; then
    echo "cell_list_test:   FAIL, exit $got on good input"
    sed 's/^/    /' "$work/$name.log" | tail -5
    failures=$((failures + 1))
  elif [ "$want" -ne 0 ] && [ "$got" -ne 1 ]; then
    echo "cell_list_test:   FAIL, exit $got on bad input (expected 1)"
    failures=$((failures + 1))
  elif [ -n "$error" ] && ! grep -qF -- "$error" "$work/$name.log"; then
    echo "cell_list_test:   FAIL, missing message: $error"
    sed 's/^/    /' "$work/$name.log" | tail -5
    failures=$((failures + 1))
  else
    echo "cell_list_test:   ok, exit $got"
  fi
}

# the kit's own Liberty
if [ -z "${PDK_ROOT:-}" ]; then
  echo "cell_list_test: FAIL, PDK_ROOT is not set"
  exit 1
fi
check kit 0 "cell_list: PASS"
for file in approved.txt dont_use.txt; do
  if [ ! -s "$work/kit/$file" ]; then
    echo "cell_list_test:   FAIL, $file was not written"
    failures=$((failures + 1))
  fi
done
if [ -s "$work/kit/dont_use.txt" ]; then
  echo "cell_list_test:   $(wc -l <"$work/kit/approved.txt") approved, $(wc -l <"$work/kit/dont_use.txt") removed"
fi

# the kit's Liberty with the function of sg13g2_nand3_1 deleted at every corner
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
mkdir -p "$work/kit_no_function"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  sed '/cell (sg13g2_nand3_1)/,/cell (sg13g2_nand3b_1)/{/function :/d}' \
    "$lib/sg13g2_stdcell_$corner.lib" >"$work/kit_no_function/sg13g2_stdcell_$corner.lib"
done
check kit_no_function 1 "sg13g2_nand3_1: output pin Y has no function" \
  --liberty "$work"/kit_no_function/*.lib

# a missing file
check missing_file 1 "No such file" --liberty "$work/none/sg13g2_stdcell_slow.lib"

# the small libraries under tests/cases
check good 0 "cell_list: PASS" --liberty "$cases"/good/*.lib --expect "$cases/good/expect.txt"
for folder in "$cases"/*/; do
  name=$(basename "$folder")
  [ "$name" = good ] && continue
  check "$name" 1 "$(cat "$folder/error.txt")" --liberty "$folder"*.lib --expect "$folder/expect.txt"
done

if [ "$failures" -ne 0 ]; then
  echo "cell_list_test: FAIL ($failures)"
  exit 1
fi
echo "cell_list_test: PASS"
