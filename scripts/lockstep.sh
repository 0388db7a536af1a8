#!/usr/bin/env bash
# ============================================================================
# lockstep.sh: slice RTL against a reference commit, cycle for cycle
# ============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
HELPER=$ROOT/scripts/lockstep.py

REFERENCE=${LOCKSTEP_REF:-}
REFERENCE_PATCH=
BENCH=
DEFINES=
RTL_DIR=rtl
OUT_DIR=build/lockstep/rtl
THREADS=2
ONLY=
RANDOM_INIT=1
PRINT_LIMIT=10
RUN_TIMEOUT=1200

usage() {
  echo "usage: $0 --ref COMMIT [--ref-patch FILE] [--bench COMMIT] [--rtl DIR] [--out DIR] [--threads N]" >&2
  echo "       [--only REGEX] [--define NAME] [--zero-init-only]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --ref)            REFERENCE=${2:-}; shift 2 || usage ;;
    --ref-patch)      REFERENCE_PATCH=${2:-}; shift 2 || usage ;;
    --bench)          BENCH=${2:-}; shift 2 || usage ;;
    --define)         DEFINES="$DEFINES ${2:-}"; shift 2 || usage ;;
    --rtl)            RTL_DIR=${2:-}; shift 2 || usage ;;
    --out)            OUT_DIR=${2:-}; shift 2 || usage ;;
    --threads)        THREADS=${2:-}; shift 2 || usage ;;
    --only)           ONLY=${2:-}; shift 2 || usage ;;
    --zero-init-only) RANDOM_INIT=0; shift ;;
    *)                usage ;;
  esac
done

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "$REFERENCE" ] || fail "no reference commit given (--ref or LOCKSTEP_REF)"
[[ $THREADS =~ ^[1-9][0-9]*$ ]] || fail "bad thread count '$THREADS'"
for tool in git python3 verilator timeout tar xargs; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done

[ -d "$RTL_DIR" ] || fail "no RTL folder $RTL_DIR"
DUT_DIR=$(readlink -f "$RTL_DIR")
WORK=$(readlink -m "$OUT_DIR")

if [ -n "$REFERENCE_PATCH" ]; then
  [ -f "$REFERENCE_PATCH" ] || fail "no reference patch $REFERENCE_PATCH"
  REFERENCE_PATCH=$(readlink -f "$REFERENCE_PATCH")
  command -v patch > /dev/null || fail "no patch on the path"
fi
for name in $DEFINES; do
  [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || fail "bad define '$name'"
done

# The work folder is emptied. Outside the build folder it must be new,
# empty or one that this script made, and it never holds the checkout or
# the DUT source.
BUILD=$(readlink -f "$ROOT/build")
MARKER=.lockstep_work
case $WORK in
  "$BUILD"/?*) ;;
  "$ROOT" | "$ROOT"/*) fail "work folder $WORK is in the checkout outside $BUILD" ;;
  *)
    case $ROOT/ in
      "$WORK"/*) fail "work folder $WORK holds the checkout" ;;
    esac
    if [ -d "$WORK" ] && [ -n "$(ls -A "$WORK")" ] && [ ! -f "$WORK/$MARKER" ]; then
      fail "work folder $WORK is not empty and was not made by lockstep"
    fi
    ;;
esac
case $DUT_DIR/ in
  "$WORK"/*) fail "RTL folder $DUT_DIR is inside the work folder $WORK" ;;
esac

rm -rf "$WORK"
mkdir -p "$WORK"/{export/rtl,reference,dut,dut_source,top,logs} || fail "cannot create $WORK"
touch "$WORK/$MARKER"

lockstep() {
  echo "lockstep: reference $REFERENCE, DUT $DUT_DIR, work $WORK, $THREADS threads"
  if [ -n "$REFERENCE_PATCH" ]; then
    echo "lockstep: reference patch $REFERENCE_PATCH"
  fi
  echo "lockstep: started $(date '+%F %T')"

  # Reference RTL, then the benches, models and run lists of the bench
  # commit, by default the reference
  REFERENCE_COMMIT=$(git -C "$ROOT" rev-parse --verify --quiet "$REFERENCE^{commit}") \
    || fail "git cannot show commit $REFERENCE"
  BENCH_COMMIT=$(git -C "$ROOT" rev-parse --verify --quiet "${BENCH:-$REFERENCE}^{commit}") \
    || fail "git cannot show commit $BENCH"
  echo "lockstep: benches of $BENCH_COMMIT"
  for path in $(git -C "$ROOT" ls-tree --name-only "$REFERENCE_COMMIT" rtl/ | grep '\.sv$'); do
    git -C "$ROOT" show "$REFERENCE_COMMIT:$path" > "$WORK/export/$path" || fail "cannot export $path"
  done
  [ -f "$WORK/export/rtl/rsq_slice.sv" ] || fail "no rtl/rsq_slice.sv in $REFERENCE"
  git -C "$ROOT" archive "$BENCH_COMMIT" tb models mk/cases.mk design.json designs \
    signoff/rsq_slice.toml | tar -x -C "$WORK/export" || fail "cannot export the benches of $BENCH_COMMIT"

  # Rules that the reference lacks, written in its own structure. Every
  # hunk must apply exactly, so a patch made for another reference fails.
  if [ -n "$REFERENCE_PATCH" ]; then
    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$WORK/export" \
      < "$REFERENCE_PATCH" > "$WORK/reference_patch.log" 2>&1 \
      || { cat "$WORK/reference_patch.log"; fail "reference patch $REFERENCE_PATCH does not apply to $REFERENCE"; }
    if grep -q 'offset\|fuzz' "$WORK/reference_patch.log"; then
      cat "$WORK/reference_patch.log"
      fail "reference patch $REFERENCE_PATCH applies only with an offset to $REFERENCE"
    fi
    sed 's/^/lockstep: /' "$WORK/reference_patch.log"
  fi

  # DUT RTL
  cp "$DUT_DIR"/*.sv "$WORK/dut_source/" 2> /dev/null || fail "no .sv files in $DUT_DIR"
  [ -f "$WORK/dut_source/rsq_slice.sv" ] || fail "no rsq_slice.sv in $DUT_DIR"

  # Differences from the reference
  for file in "$WORK"/export/rtl/*.sv "$WORK"/dut_source/*.sv; do
    basename "$file"
  done | sort -u | while read -r name; do
    reference_file=$WORK/export/rtl/$name
    dut_file=$WORK/dut_source/$name
    if [ ! -f "$reference_file" ]; then
      echo "only in DUT: $name"
    elif [ ! -f "$dut_file" ]; then
      echo "only in reference: $name"
    elif ! cmp -s "$reference_file" "$dut_file"; then
      echo "differs: $name ($(diff "$reference_file" "$dut_file" | grep -c '^[<>]') lines)"
    fi
  done > "$WORK/differences.txt"
  sed 's/^/lockstep: /' "$WORK/differences.txt"

  # The rest of the top is the reference's, so a changed file outside the
  # slice is not compared.
  SLICE_FILES=$(python3 -c 'import json, sys; print(" ".join(name.split("/")[-1] for name in json.load(open(sys.argv[1]))["files"]))' \
    "$WORK/export/designs/rsq_slice.json") || fail "cannot read the slice's file list"
  OUTSIDE=$(sed -n 's/^\(differs\|only in [a-zA-Z]*\): \([^ ]*\).*/\2/p' "$WORK/differences.txt" |
    while read -r name; do
      case " $SLICE_FILES " in
        *" $name "*) ;;
        *) grep -q '^\s*module\s\+rsq_slice' "$WORK/dut_source/$name" 2> /dev/null || echo "$name" ;;
      esac
    done)
  if [ -n "$OUTSIDE" ]; then
    echo "lockstep: WARNING not compared, outside the slice: $OUTSIDE"
  fi

  # --------------------------------------------------------------------------
  # Renaming
  # --------------------------------------------------------------------------

  # Packages are shared when both sets hold the same package files
  PACKAGE_FILES=$(grep -l '^\s*package\s' "$WORK"/export/rtl/*.sv | xargs -n1 basename)
  DUT_PACKAGE_FILES=$(grep -l '^\s*package\s' "$WORK"/dut_source/*.sv | xargs -n1 basename)
  SHARED_PACKAGES=1
  [ "$PACKAGE_FILES" = "$DUT_PACKAGE_FILES" ] || SHARED_PACKAGES=0
  for name in $PACKAGE_FILES; do
    cmp -s "$WORK/export/rtl/$name" "$WORK/dut_source/$name" || SHARED_PACKAGES=0
  done
  if [ "$SHARED_PACKAGES" = 1 ]; then
    echo "lockstep: packages shared, same files in both sets: $PACKAGE_FILES"
  else
    echo "lockstep: packages differ, the DUT's are renamed"
  fi

  # $1 source folder, $2 target folder, $3 suffix, $4 rename packages
  rename_set() {
    local source=$1 target=$2 suffix=$3 packages=$4
    local script=$target.sed names name file
    names=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$source"/*.sv | sort -u)
    if [ "$packages" = 1 ]; then
      names="$names $(sed -n 's/^\s*package\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$source"/*.sv | sort -u)"
    fi
    : > "$script"
    for name in $names; do
      echo "s/\\b$name\\b/${name}_$suffix/g" >> "$script"
    done
    for file in "$source"/*.sv; do
      if [ "$packages" = 0 ] && grep -q '^\s*package\s' "$file"; then
        continue
      fi
      sed -f "$script" "$file" > "$target/$(basename "$file")" || return 1
    done
    echo "lockstep: $(echo $names | wc -w) names renamed with _$suffix"
  }

  rename_set "$WORK/export/rtl" "$WORK/reference" ref 0 || fail "cannot rename the reference"
  rename_set "$WORK/dut_source" "$WORK/dut" dut $((1 - SHARED_PACKAGES)) || fail "cannot rename the DUT"

  # Rest of the top, from the reference
  for file in "$WORK"/export/rtl/*.sv; do
    [ "$(basename "$file")" = rsq_slice.sv ] || cp "$file" "$WORK/top/"
  done

  python3 "$HELPER" wrapper "$WORK/export/rtl/rsq_slice.sv" "$WORK/dut_source/rsq_slice.sv" \
    --out "$WORK/rsq_slice_lockstep.sv" --print-limit "$PRINT_LIMIT" || fail "no wrapper"

  # Packages first
  ordered() {
    grep -l '^\s*package\s' "$1"/*.sv
    grep -L '^\s*package\s' "$1"/*.sv
  }
  TOP_RTL=$(ordered "$WORK/top")
  REFERENCE_RTL=$(ordered "$WORK/reference")
  DUT_RTL=$(ordered "$WORK/dut")
  PACKAGE_RTL=$(grep -l '^\s*package\s' "$WORK"/top/*.sv)
  MODELS=$(ls "$WORK"/export/models/*.v) || fail "no models in $REFERENCE"

  # --------------------------------------------------------------------------
  # Builds
  # --------------------------------------------------------------------------

  # The sign-off bench build's flags without -Wno-MODDUP, so that a module
  # left with its old name stops the build.
  VERILATOR_FLAGS="--binary --timing --timescale 1ns/1ps -j $THREADS -Wno-fatal -Wno-lint -Wno-style
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=
    --x-initial unique --x-assign unique"
  for name in $DEFINES; do
    VERILATOR_FLAGS="$VERILATOR_FLAGS -D$name"
  done

  # $1 bench, $2 top module, then the files
  build() {
    local bench=$1 top=$2
    shift 2
    local folder=$WORK/build_$bench
    mkdir -p "$folder"
    echo "lockstep: building the $bench bench ($top) $(date '+%T')"
    # shellcheck disable=SC2086
    ( cd "$WORK/export" && verilator $VERILATOR_FLAGS --top-module "$top" -Mdir "$folder/obj" -o "$top" "$@" ) \
      > "$folder/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$folder/obj/$top" ]; then
      grep -m5 -A3 '%Error' "$folder/build.log"
      fail "build of the $bench bench failed ($folder/build.log)"
    fi
    if grep -q '%Warning-MODDUP\|%Warning-MULTITOP' "$folder/build.log"; then
      grep -m5 -A2 '%Warning-MODDUP\|%Warning-MULTITOP' "$folder/build.log"
      fail "build of the $bench bench has duplicate or extra top modules ($folder/build.log)"
    fi
  }

  # shellcheck disable=SC2086
  build top rsq_tb $TOP_RTL $REFERENCE_RTL $DUT_RTL $MODELS "$WORK/rsq_slice_lockstep.sv" \
    "$WORK/export/tb/rsq_ref.sv" "$WORK/export/tb/rsq_tb.sv"
  # shellcheck disable=SC2086
  build slice rsq_slice_tb $PACKAGE_RTL $REFERENCE_RTL $DUT_RTL $MODELS "$WORK/rsq_slice_lockstep.sv" \
    "$WORK/export/tb/rsq_slice_tb.sv"

  # --------------------------------------------------------------------------
  # Runs
  # --------------------------------------------------------------------------

  python3 "$HELPER" runs "$WORK/export" > "$WORK/runs_all.tsv" || fail "no run list"
  awk -F'\t' -v only="$ONLY" -v random="$RANDOM_INIT" \
    '(only == "" || $2 ~ only) && (random == 1 || $4 != "random")' \
    "$WORK/runs_all.tsv" > "$WORK/runs.tsv"
  [ -s "$WORK/runs.tsv" ] || fail "no runs selected"
  echo "lockstep: $(wc -l < "$WORK/runs.tsv") runs, $THREADS at a time $(date '+%T')"

  # $1 bench, $2 run name, $3 plusargs
  run_one() {
    local bench=$1 name=$2 plusargs=$3
    local binary=$WORK/build_top/obj/rsq_tb
    [ "$bench" = slice ] && binary=$WORK/build_slice/obj/rsq_slice_tb
    echo "cd $WORK/export && $binary $plusargs" > "$WORK/logs/$name.cmd"
    # shellcheck disable=SC2086
    ( cd "$WORK/export" && timeout "$RUN_TIMEOUT" "$binary" $plusargs ) > "$WORK/logs/$name.log" 2>&1
    echo $? > "$WORK/logs/$name.status"
  }
  export -f run_one
  export WORK RUN_TIMEOUT

  # Fields go through xargs separated by a record separator, since the
  # plusargs hold spaces.
  tr '\t' '\036' < "$WORK/runs.tsv" |
    xargs -d '\n' -P "$THREADS" -I{} bash -c 'IFS=$'"'"'\036'"'"' read -r bench name plusargs start <<< "$1"; run_one "$bench" "$name" "$plusargs"' _ {}
  echo "lockstep: runs done $(date '+%T')"

  # --------------------------------------------------------------------------
  # Summary
  # --------------------------------------------------------------------------

  {
    echo "LOCKSTEP SUMMARY reference=$REFERENCE_COMMIT benches=$BENCH_COMMIT dut=$DUT_DIR date=$(date '+%F %T')"
    if [ -n "$REFERENCE_PATCH" ]; then
      echo "reference patch: $REFERENCE_PATCH ($(sha1sum < "$REFERENCE_PATCH" | cut -c1-12))"
    fi
    echo "differences:"
    sed 's/^/  /' "$WORK/differences.txt"
    if [ -n "$OUTSIDE" ]; then
      echo "  not compared, outside the slice: $OUTSIDE"
    fi
    python3 "$HELPER" summary "$WORK"
  } > "$WORK/summary.txt"
  local status=$?
  cat "$WORK/summary.txt"
  return $status
}

lockstep 2>&1 | tee "$WORK/lockstep.log"
exit "${PIPESTATUS[0]}"
