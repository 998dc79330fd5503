#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of the chip RTL
# ============================================================================
#
# Exit status: 0 pass, 1 an output is unknown after reset, 2 the check
# could not run. Two runs must fail: --no-reset never asserts rst_n, and
# --mutant takes the reset off the ts_out_valid register in a copy of the
# output formatter.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${CHECKS_DIR:-$ROOT/build/checks}/reset
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

RUN=reset
PLUSARGS=
case ${1:-} in
  "") ;;
  --no-reset) RUN=no_reset; PLUSARGS=+no_reset ;;
  --mutant) RUN=mutant ;;
  *) echo "usage: $0 [--no-reset | --mutant]" >&2; exit 2 ;;
esac

cannot_run() {
  echo "reset_sim: $1"
  echo "reset_sim: FAIL (check could not run)"
  exit 2
}

echo "reset_sim: four-state reset check of herschelite, run '$RUN'"
mkdir -p "$OUT" || cannot_run "cannot create $OUT"
cd "$ROOT" || cannot_run "cannot enter $ROOT"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The design description gives the RTL order once it exists, else every
# file in rtl/ with packages first. Kit models follow, unless the design
# description already names them.
KIT_MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)

# RESET_DESIGN names another design description, such as a patched copy's.
DESIGN=${RESET_DESIGN:-design.json}
if [ -n "${RESET_DESIGN:-}" ] && [ ! -f "$DESIGN" ]; then
  cannot_run "no design description $DESIGN"
fi

if [ -f "$DESIGN" ]; then
  RTL_FILES=$(python3 - "$DESIGN" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.endswith((".sv", ".v")):
        print(os.path.expandvars(name))
PY
) || cannot_run "design.json has no readable file list"
  SOURCE="$DESIGN"
else
  RTL_FILES=$( (ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$') )
  SOURCE="rtl/*.sv (no design.json yet)"
fi
[ -n "$RTL_FILES" ] || cannot_run "no RTL files found"

# Mutant: one register of the output formatter left without reset
if [ "$RUN" = mutant ]; then
  MUTANT=$OUT/mutant/output_formatter.sv
  mkdir -p "$OUT/mutant"
  python3 - rtl/output_formatter.sv "$MUTANT" <<'PY' || cannot_run "no reset of ts_out_valid found to remove"
import re, sys
text = open(sys.argv[1]).read()
mutant, count = re.subn(r"^[ \t]*ts_out_valid[ \t]*<=[ \t]*1'b0;[ \t]*\n", "", text, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(mutant)
PY
  RTL_FILES=$(sed "s|^\(.*/\)\{0,1\}rtl/output_formatter\.sv$|$MUTANT|" <<< "$RTL_FILES")
  grep -qx "$MUTANT" <<< "$RTL_FILES" || cannot_run "output_formatter.sv is not among the sources"
fi

FILE_LIST=$OUT/$RUN.f
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$ROOT/${RESET_INCDIR:-rtl}"
  for file in $RTL_FILES; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$ROOT/$file" ;;
    esac
  done
  for model in "${KIT_MODELS[@]}"; do
    if ! grep -qx "[^ ]*/$(basename "$model")" <<< "$RTL_FILES"; then
      echo "$model"
    fi
  done
  echo "$ROOT/tb/reset_check_tb.sv"
} > "$FILE_LIST"

while read -r entry; do
  case $entry in
    +*) ;;
    *) [ -f "$entry" ] || cannot_run "missing source $entry" ;;
  esac
done < "$FILE_LIST"
echo "reset_sim: sources from $SOURCE, $(grep -vc '^+' "$FILE_LIST") files in $FILE_LIST"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
LOG=$OUT/$RUN.log
SIM_MAKE=${SIM_MAKE:-$ROOT/tools/reset_sim.mk}
timeout 1800 make --no-print-directory -f "$SIM_MAKE" reset-sim \
  FILE_LIST="$FILE_LIST" SIM_LOG="$LOG" PLUSARGS="$PLUSARGS"
status=$?
echo "reset_sim: simulator exit status $status, log $LOG"

grep '^reset check:' "$LOG" | head -20

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A pass needs both the bench's closing line and a clean exit. A run that
# ends without the count line never started checking.
samples=$(sed -n 's/^reset check: .* cycles after release, \([0-9][0-9]*\) unknown samples$/\1/p' "$LOG" | tail -1)
if [ -z "$samples" ]; then
  tail -20 "$LOG"
  cannot_run "the bench ended without its count of unknown samples"
fi
if [ "$status" -eq 0 ] && [ "$samples" -eq 0 ] && grep -q '^reset check: PASS$' "$LOG"; then
  echo "reset_sim: PASS (0 unknown samples)"
  exit 0
fi
if [ "$samples" -gt 0 ]; then
  echo "reset_sim: FAIL ($samples unknown samples)"
  exit 1
fi
tail -20 "$LOG"
cannot_run "simulator exit status $status with no unknown sample counted"
