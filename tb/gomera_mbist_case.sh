#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gomera_mbist_case.sh  One MBIST bench run from a fault case
# ----------------------------------------------------------------------------

# gomera_mbist_case.sh LOG CASE|none SIMULATOR [ARGUMENTS]
set -uo pipefail

log=$1
case_file=$2
shift 2

# Case lines are "key value" pairs, passed on as +key=value
plusargs=()
if [[ $case_file != none ]]; then
  if ! text=$(awk '
      /^[[:space:]]*(#|$)/ { next }
      NF != 2 || $1 !~ /^(macro|kind|address|bit|value|aggressor|aggressor_bit|mask)$/ {
        printf "%s:%d: unreadable line: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
        exit 1
      }
      { printf "+%s=%s\n", $1, $2 }' "$case_file"); then
    exit 1
  fi
  read -r -d '' -a plusargs <<< "$text"
fi

mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" "${plusargs[@]}" > "$log" 2>&1
status=$?

verdict=$(grep -E '^MBIST (PASS|FAIL)' "$log" | tail -1)
bits=$(awk '/^FIGURE fail_bits/ { print $3 }' "$log")
name=clean
[[ $case_file != none ]] && name=$(basename "${case_file%.fault}")
printf '%-28s %4d s  fail bits %-8s  %s\n' "$name" $(( $(date +%s) - start )) "${bits:-none}" \
  "${verdict:-no verdict (exit $status)}"
[[ $verdict == "MBIST PASS" ]]
