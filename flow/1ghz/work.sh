#!/bin/bash
# usage: flow/1ghz/work.sh WORK_AREA SYNTH_PERIOD_PS (from the project's root)
#
# The grade is built by A0's own make rules in a work area of its own: a copy of the flow, scripts, RTL, models and
# bench, in which the grade's constraints and design files stand under A0's names and the grade's patches are
# applied. Its build folder is the work area's parent, so every file that A0 and B0 build from stays as it is.
set -euo pipefail

work=$1
period=$2
[[ $period =~ ^[0-9]+$ ]] || { echo "work.sh: the synthesis period '$period' is not a whole number of ps"; exit 1; }
levels="btb_bank btb_hist longbill_btb"

mkdir -p "$work"
staging=$(mktemp -d "$work.staging.XXXXXX")
trap 'rm -rf "$staging"' EXIT

# project files
cp -r Makefile flow scripts rtl models model tb "$staging"/
mkdir -p "$staging/constraints" "$staging/designs"

# the grade's constraints and design files under A0's names
for level in $levels; do
  for mode in func shift; do
    cp "constraints/$level.1ghz.$mode.sdc" "$staging/constraints/$level.$mode.sdc"
  done
done
cp designs/btb_bank_1ghz.json "$staging/designs/btb_bank.json"
cp designs/btb_hist_1ghz.json "$staging/designs/btb_hist.json"
cp designs/longbill_btb_1ghz.json "$staging/design.json"

# the work area builds the grade alone
grep -q '^include flow/grade.mk$' "$staging/Makefile" || { echo "work.sh: the Makefile does not include flow/grade.mk"; exit 1; }
sed -i '/^include flow\/grade.mk$/d' "$staging/Makefile"

# the grade's patches, in name order
for patch in flow/1ghz/patches/*.patch; do
  patch -s -p1 -d "$staging" --no-backup-if-mismatch < "$patch" || { echo "work.sh: $patch does not apply"; exit 1; }
done
find "$staging" -name '*.orig' -o -name '*.rej' | grep . && { echo "work.sh: a patch left a reject"; exit 1; }

# the synthesis period
grep -q '@SYNTH_PERIOD_PS@' "$staging/flow/settings.tcl" || { echo "work.sh: flow/settings.tcl has no period to set"; exit 1; }
sed -i "s/@SYNTH_PERIOD_PS@/$period/" "$staging/flow/settings.tcl"

# only changed files are written, so make's stamps see the same inputs
rsync -rlc --delete --exclude /build "$staging"/ "$work"/
ln -sfn .. "$work/build"
