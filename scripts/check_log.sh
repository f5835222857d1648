#!/usr/bin/env bash
# Fails when a stage log shows a constraint that names an object that does not exist.
set -u
if grep -E '^\[WARNING STA-[0-9]+\] .*not found' "$1"; then
  echo "$1: a constraint names an object that does not exist"
  exit 1
fi
