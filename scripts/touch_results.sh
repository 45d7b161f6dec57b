#!/usr/bin/env bash
# Dates the files of a results folder in their own order, a millisecond
# apart, so that make takes every kept result as up to date. The order is by
# date. Files of one date, which a single touch of many files leaves behind,
# go by name, which for ORFS results is the order of the stages.
set -euo pipefail
cd "$1"
base=$(($(date +%s) - 2))
index=0
find . -maxdepth 1 -type f -printf '%T@ %f\n' | sort -k1,1n -k2,2 | cut -d' ' -f2- |
  while read -r file; do
    index=$((index + 1))
    touch -d "@${base}.$(printf %03d $index)" "$file"
  done
