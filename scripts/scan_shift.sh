#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain of a level
# ============================================================================
#
# Exit status: 0 pass, 1 a chain or a control register failed, 2 the check
# could not run.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build
SCAN=${SCAN_DIR:-$BUILD/scan}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}

cannot_run() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL (check could not run)"
  exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
LEVEL=${1:-}
case $LEVEL in
  herschelite | tx_model) shift ;;
  *) cannot_run "usage: $0 herschelite|tx_model [--stage placed|final|signoff] [--netlist FILE] [--name NAME] [--off-chain LIST] [--test-mode-low] [--netlist-only]" ;;
esac

STAGE=placed
TOP_NETLIST=
NAME=
PLUSARGS=
NETLIST_ONLY=0
OFF_CHAIN=
while [ $# -gt 0 ]; do
  case $1 in
    --stage | --netlist | --name | --off-chain) [ $# -ge 2 ] || cannot_run "$1 needs a value" ;;
  esac
  case $1 in
    --stage) STAGE=$2; shift 2 ;;
    --netlist) TOP_NETLIST=$2; shift 2 ;;
    --name) NAME=$2; shift 2 ;;
    --off-chain) OFF_CHAIN=$2; shift 2 ;;
    --test-mode-low) PLUSARGS=+test_mode_low; shift ;;
    --netlist-only) NETLIST_ONLY=1; shift ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
case $STAGE in
  placed | final | signoff) ;;
  *) cannot_run "stage $STAGE is none of placed, final, signoff" ;;
esac

OUT=$SCAN/$STAGE/${NAME:-$LEVEL}
echo "scan_shift: $LEVEL, $STAGE netlist${TOP_NETLIST:+ replaced by $TOP_NETLIST}${PLUSARGS:+, test_mode low}"
mkdir -p "$OUT" || cannot_run "cannot create $OUT"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The placed and routed stages are written from the flow's DEF by the
# router, as for the equivalence check. Sign-off writes its own final.v.
LEFS="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $PLATFORM_DIR/lef/sg13g2_io.lef \
$PLATFORM_DIR/lef/bondpad_70x70.lef"
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
  LEFS="$LEFS $KIT/sg13g2_sram/lef/$macro.lef"
done
BLOCK_LEF=$BUILD/tx_model/views/tx_model.lef
PHYSICAL_CELLS="bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 \
sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
sg13g2_decap_4 sg13g2_decap_8"

netlist_of() {
  local level=$1
  local netlist=$SCAN/$STAGE/$level.v
  local def
  local target
  case $STAGE in
    placed) def=$BUILD/$level/placed.def; target=place-$level ;;
    final) def=$BUILD/$level/final.def; target=final-$level ;;
    signoff)
      netlist=${SIGNOFF_OUT:-$BUILD/signoff}/$level/layout/final.v
      [ -f "$netlist" ] || cannot_run "$netlist is missing: run the sign-off command on $level first"
      echo "$netlist"
      return
      ;;
  esac
  [ -f "$def" ] || cannot_run "$def is missing: run make $target first"
  local lefs=$LEFS
  if [ "$level" = herschelite ]; then
    [ -f "$BLOCK_LEF" ] || cannot_run "$BLOCK_LEF is missing: run make views-tx_model first"
    lefs="$lefs $BLOCK_LEF"
  fi
  if [ ! -s "$netlist" ] || [ "$def" -nt "$netlist" ] || { [ "$level" = herschelite ] && [ "$BLOCK_LEF" -nt "$netlist" ]; }; then
    [ -n "${OPENROAD_EXE:-}" ] || cannot_run "OPENROAD_EXE is not set: run the check through make"
    # Both levels' runs may want the partition's netlist at once, so each
    # writes its own copy and moves it into place whole.
    local written=$netlist.$$
    SCAN_LEFS="$lefs" SCAN_DEF=$def SCAN_NETLIST=$written SCAN_PHYSICAL_CELLS="$PHYSICAL_CELLS" \
      "$OPENROAD_EXE" -exit -no_splash -threads 4 "$ROOT/scripts/write_netlist.tcl" > "$written.log" 2>&1 \
      || { tail -20 "$written.log"; cannot_run "the router could not write $netlist from $def"; }
    [ -s "$written" ] || cannot_run "the router wrote no $netlist"
    mv "$written.log" "${netlist%.v}.log"
    mv "$written" "$netlist"
  fi
  echo "$netlist"
}

# A netlist given by name stands in for the level's own, which then need
# not exist, as for a changed layout that has no flow build of its own.
if [ -n "$TOP_NETLIST" ]; then
  NETLIST=$TOP_NETLIST
else
  NETLIST=$(netlist_of "$LEVEL") || { echo "$NETLIST"; exit 2; }
fi
BLOCK_NETLIST=
if [ "$LEVEL" = herschelite ]; then
  BLOCK_NETLIST=$(netlist_of tx_model) || { echo "$BLOCK_NETLIST"; exit 2; }
fi
[ -f "$NETLIST" ] || cannot_run "netlist $NETLIST is missing"
if [ -n "$OFF_CHAIN" ]; then
  [ -f "$OFF_CHAIN" ] || cannot_run "off-chain list $OFF_CHAIN is missing"
  echo "scan_shift: flops off the chains by $OFF_CHAIN"
fi
echo "scan_shift: netlist $NETLIST${BLOCK_NETLIST:+, partition $BLOCK_NETLIST}"
if [ $NETLIST_ONLY -eq 1 ]; then
  exit 0
fi

# ----------------------------------------------------------------------------
# Chains and patterns
# ----------------------------------------------------------------------------
# The lengths come from the flow's stitch log and are held against a trace
# of the netlist, which also places the control registers in their chains.
stitch_log() {
  echo "$BUILD/$1/logs/ihp-sg13g2/$1/base/3_1_place_gp_skip_io.log"
}

MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$ROOT/tb/bondpad_70x70.v"
)
for model in "${MODELS[@]}"; do
  [ -f "$model" ] || cannot_run "missing cell model $model"
done

BLOCK_ARGUMENTS=()
if [ -n "$BLOCK_NETLIST" ]; then
  BLOCK_ARGUMENTS=(--block-netlist "$BLOCK_NETLIST" --block-stitch-log "$(stitch_log tx_model)")
fi
LIST_ARGUMENTS=()
[ -z "$OFF_CHAIN" ] || LIST_ARGUMENTS=(--off-chain "$OFF_CHAIN")
rm -f "$OUT"/chains.txt "$OUT"/stimulus.mem "$OUT"/scan_control.svh "$OUT"/cycles.txt "$OUT"/trace.txt
python3 "$ROOT/scripts/scan_chains.py" --level "$LEVEL" --netlist "$NETLIST" "${BLOCK_ARGUMENTS[@]}" "${LIST_ARGUMENTS[@]}" \
  --stitch-log "$(stitch_log "$LEVEL")" --models "${MODELS[@]}" --out "$OUT"
trace_status=$?
[ $trace_status -le 1 ] || cannot_run "the chains could not be traced"
[ -s "$OUT/stimulus.mem" ] || cannot_run "no patterns written"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
FILE_LIST=$OUT/scan_shift.f
{
  echo "+incdir+$OUT"
  printf '%s\n' "${MODELS[@]}"
  echo "$NETLIST"
  [ -z "$BLOCK_NETLIST" ] || echo "$BLOCK_NETLIST"
  echo "$ROOT/tb/scan_shift_tb.sv"
} > "$FILE_LIST"

DEFINES=
[ "$LEVEL" = herschelite ] && DEFINES=SCAN_CHIP
LOG=$OUT/scan_shift.log
rm -f "$LOG"
SIM_MAKE=${SIM_MAKE:-$ROOT/tools/scan_sim.mk}
timeout 1800 make --no-print-directory -f "$SIM_MAKE" scan-sim FILE_LIST="$FILE_LIST" SIM_LOG="$LOG" \
  DEFINES="$DEFINES" PLUSARGS="+stimulus=$OUT/stimulus.mem +chains=$OUT/chains.txt +cycles=$(cat "$OUT/cycles.txt") $PLUSARGS"
sim_status=$?
echo "scan_shift: simulator exit status $sim_status, log $LOG"
[ -f "$LOG" ] || cannot_run "the simulator wrote no log"
grep '^scan shift:' "$LOG" | head -60

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A pass needs a clean trace, the bench's own PASS line, a summary line for
# every chain with no mismatch and a clean exit. A run without the summary
# never finished shifting.
chains=$(grep -c '^scan shift: chain [0-9]* length' "$LOG")
expected_chains=$(wc -l < "$OUT/chains.txt")
if [ "$chains" -ne "$expected_chains" ]; then
  tail -20 "$LOG"
  cannot_run "the bench summed up $chains of $expected_chains chains"
fi
failed_chains=$(grep -c '^scan shift: chain [0-9]* length .*, [1-9][0-9]* mismatches' "$LOG")
control_misses=$(grep -c '^scan shift: cycle [0-9]*: control registers' "$LOG")
if [ $sim_status -eq 0 ] && [ $trace_status -eq 0 ] && [ "$failed_chains" -eq 0 ] && [ "$control_misses" -eq 0 ] \
   && grep -q '^scan shift: PASS$' "$LOG"; then
  echo "scan_shift: PASS ($LEVEL, $expected_chains chains intact)"
  exit 0
fi
if [ "$failed_chains" -gt 0 ] || [ "$control_misses" -gt 0 ] || [ $trace_status -eq 1 ]; then
  echo "scan_shift: FAIL ($LEVEL: $failed_chains chains with mismatches, $control_misses control checks missed, trace status $trace_status)"
  exit 1
fi
tail -20 "$LOG"
cannot_run "simulator exit status $sim_status with no mismatch counted"
