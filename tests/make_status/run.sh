#!/usr/bin/env bash
# recipes that pipe a check into tee must keep the check's exit status: the trunk report and
# the placed timing report, run with a stand-in for openroad that fails and one that passes
# usage: tests/make_status/run.sh [makefile, default the project's]
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
makefile="$(realpath "${1:-$root/Makefile}")"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

status=0
expect() {
  local what=$1 want=$2; shift 2
  make --no-print-directory -s -C "$root" -f "$makefile" "$@" REPORTS="$scratch" > "$scratch/make.log" 2>&1
  local got=$?
  if { [ "$want" = fail ] && [ $got -eq 0 ]; } || { [ "$want" = pass ] && [ $got -ne 0 ]; }; then
    echo "make status: $what: exit $got, expected $want"
    cat "$scratch/make.log"
    status=1
  fi
}

expect "trunk report, failing script" fail trunk-report OPENROAD=false
expect "trunk report, passing script" pass trunk-report OPENROAD=true
expect "placed timing, failing script" fail placed-timing OPENROAD=false
expect "placed timing, passing script" pass placed-timing OPENROAD=true

if [ $status -eq 0 ]; then
  echo "make status: 4 of 4 cases as expected"
fi
exit $status
