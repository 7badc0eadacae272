#!/usr/bin/env bash
# usage: flow/picture.sh DATABASE PICTURE
# a picture of the placed cells coloured by unit, with the macros in grey
set -euo pipefail
cd "$(dirname "$0")/.."

boxes=$(mktemp)
trap 'rm -f "$boxes"' EXIT
PICTURE_ODB=$1 PICTURE_BOXES=$boxes openroad -exit -no_init -threads 1 flow/picture_cells.tcl > /dev/null
grep -q '^macro ' "$boxes"
klayout -zz -r flow/picture.py -rd boxes="$boxes" -rd picture="$2"
test -s "$2"
