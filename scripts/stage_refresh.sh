#!/usr/bin/env bash
# Content stamps for the ORFS stages of a level
#
#   stage_refresh.sh prepare WORK STAGE PREVIOUS FIRST PREFIXES -- FILES...
#   stage_refresh.sh stamp   WORK STAGE PREVIOUS -- FILES...
#
# ORFS rebuilds a stage when an input is newer than its results, so a fresh
# checkout, or an edit of a shared script that a stage does not use, would
# rebuild everything. A stage's stamp holds the hash of its inputs (FILES)
# and of the previous stage's stamp. prepare exits 0 when the stage may stand:
# its stamp matches, and its results (files in WORK/results and WORK/logs
# whose names start with one of PREFIXES) are then touched in their build
# order, so that ORFS finds them up to date. It exits 10 when the stage must
# be built again. Without a stamp it falls back to the dates, as ORFS does.
# FLOW_VARIANT names another variant folder than base.
set -euo pipefail

command=$1
work=$2
stage=$3
previous=$4
shift 4
first=""
prefixes=""
if [ "$command" = prepare ]; then
  first=$1
  prefixes=$2
  shift 2
fi
[ "$1" = -- ] || { echo "stage_refresh: expected -- before the input files" >&2; exit 2; }
shift

stamps=$work/stamps
variant=${FLOW_VARIANT:-base}
results=$(ls -d "$work"/results/*/*/"$variant" 2>/dev/null | head -1 || true)
logs=$(ls -d "$work"/logs/*/*/"$variant" 2>/dev/null | head -1 || true)

inputs_hash() {
  local file
  {
    for file in "$@"; do
      [ -e "$file" ] || { echo "stage_refresh: input $file not found" >&2; exit 2; }
      echo "$file"
      cat "$file"
    done
    if [ "$previous" != - ]; then
      cat "$stamps/$previous" 2>/dev/null || echo "no stamp for $previous"
    fi
  } | md5sum | cut -c1-32
}

hash=$(inputs_hash "$@")

case $command in
  stamp)
    mkdir -p "$stamps"
    echo "$hash" >"$stamps/$stage"
    ;;
  prepare)
    if [ -z "$results" ] || [ ! -e "$results/$first" ]; then
      exit 0
    fi
    if [ -e "$stamps/$stage" ]; then
      if [ "$(cat "$stamps/$stage")" != "$hash" ]; then
        echo "$stage: inputs changed, building it again"
        rm -f "$stamps/$stage"
        exit 10
      fi
      # Results of this stage, oldest first, moved to now in the same order
      files=()
      for prefix in $prefixes; do
        for file in "$results"/$prefix* "$logs"/$prefix*; do
          [ -e "$file" ] && files+=("$file")
        done
      done
      if [ ${#files[@]} -gt 0 ]; then
        while read -r file; do
          touch "$file"
        done < <(ls -1tr "${files[@]}")
      fi
      echo "$stage: inputs unchanged, $((${#files[@]})) results kept"
      exit 0
    fi
    if [ -n "$(find "$@" -newer "$results/$first" 2>/dev/null)" ]; then
      echo "$stage: inputs newer than its results, building it again"
      exit 10
    fi
    ;;
  *)
    echo "stage_refresh: unknown command $command" >&2
    exit 2
    ;;
esac
