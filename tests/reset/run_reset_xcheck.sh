#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_reset_xcheck.sh : four-state reset simulation in Icarus Verilog
# ----------------------------------------------------------------------------

set -u -o pipefail

REPO=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
BUILD=$REPO/build/reset_xcheck
BENCH=$REPO/tests/reset/reset_xcheck_tb.sv
SIM_TIMEOUT=300

usage() {
  cat <<'TEXT'
Usage: tests/reset/run_reset_xcheck.sh [--mutate[=valid|credits]]

Exit status 0 on RESET XCHECK PASS, 1 on RESET XCHECK FAIL, 2 when the check
cannot run. A mutant run is expected to end with status 1.
  valid    beam_out_valid without its reset (--mutate alone)
  credits  credit counter leaving reset at 16
TEXT
}

cannot_run() {
  echo "RESET XCHECK FAIL cannot run: $1"
  exit 2
}

# ============================================================================
# Options
# ============================================================================
MUTANT=""
for argument in "$@"; do
  case $argument in
    --mutate)   MUTANT=valid ;;
    --mutate=*) MUTANT=${argument#--mutate=} ;;
    --help)     usage; exit 0 ;;
    *)          usage; cannot_run "unknown option $argument" ;;
  esac
done
case $MUTANT in
  ""|valid|credits) ;;
  *) cannot_run "unknown mutant $MUTANT" ;;
esac
VARIANT=${MUTANT:+mutant_$MUTANT}
VARIANT=${VARIANT:-reference}
WORK=$BUILD/$VARIANT

# ============================================================================
# Tools and sources
# ============================================================================
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not on PATH"
done

# Icarus 12 leaves the delayed nets of the cell models' timing checks
# undriven, so every clock gate output stays unknown. Version 13 drives them.
for tool in iverilog vvp; do
  version=$("$tool" -V 2>&1 | sed -n 's/^Icarus Verilog .*version \([0-9]*\)\..*/\1/p' | head -1)
  [[ -n $version ]] || cannot_run "$tool version not readable"
  (( version >= 13 )) || cannot_run "$tool is version $version, 13 or later needed"
done

[[ -n ${PDK_ROOT:-} ]] || cannot_run "PDK_ROOT not set"
[[ -f $BENCH ]] || cannot_run "bench $BENCH missing"

SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_FILES=(
  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$CELL_MODELS/sg13g2_stdcell.v"
  "$CELL_MODELS/sg13g2_udp.v"
)
for file in "${KIT_FILES[@]}"; do
  [[ -f $file ]] || cannot_run "PDK model $file missing"
done

mapfile -t RTL_FILES < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                         "$REPO/design.json") || cannot_run "file list in design.json unreadable"
(( ${#RTL_FILES[@]} > 0 )) || cannot_run "design.json lists no RTL files"
for index in "${!RTL_FILES[@]}"; do
  RTL_FILES[index]=$REPO/${RTL_FILES[index]}
  [[ -f ${RTL_FILES[index]} ]] || cannot_run "RTL file ${RTL_FILES[index]} missing"
done

rm -rf "$WORK"
mkdir -p "$WORK" || cannot_run "cannot make $WORK"

# ============================================================================
# Mutant
# ============================================================================
# The mutant is a copy in the build folder. A sed that no longer matches the
# RTL would leave the copy unchanged and the negative case meaningless, so
# exactly one changed line is required.
if [[ -n $MUTANT ]]; then
  case $MUTANT in
    valid)
      target=chukar_output.sv
      edit="/^ *beam_out_valid *<= *1'b0;\$/d"
      ;;
    credits)
      target=chukar_weight_seq.sv
      edit="s/^\( *credits *<= *\)5'd0;\$/\15'd16;/"
      ;;
  esac
  for index in "${!RTL_FILES[@]}"; do
    [[ $(basename "${RTL_FILES[index]}") == "$target" ]] || continue
    sed -e "$edit" "${RTL_FILES[index]}" > "$WORK/$target" || cannot_run "sed on $target failed"
    changed=$(diff "${RTL_FILES[index]}" "$WORK/$target" | grep -c '^<')
    [[ $changed == 1 ]] || cannot_run "mutant $MUTANT changed $changed lines of $target, expected 1"
    echo "mutant $MUTANT:"
    diff "${RTL_FILES[index]}" "$WORK/$target" | sed 's/^/  /'
    RTL_FILES[index]=$WORK/$target
  done
  [[ -f $WORK/$target ]] || cannot_run "$target not in the RTL file list"
fi

# ============================================================================
# Compile and run
# ============================================================================
started=$EPOCHREALTIME

iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$WORK/reset_xcheck.vvp" \
    "$BENCH" "${RTL_FILES[@]}" "${KIT_FILES[@]}" > "$WORK/compile.log" 2>&1
status=$?
if (( status != 0 )); then
  grep -v "sorry: ifnone" "$WORK/compile.log" | tail -20
  cannot_run "iverilog exit status $status, log $WORK/compile.log"
fi

timeout "$SIM_TIMEOUT" vvp -n "$WORK/reset_xcheck.vvp" > "$WORK/simulation.log" 2>&1
status=$?
elapsed=$(python3 -c 'import sys; print(f"{float(sys.argv[2]) - float(sys.argv[1]):.2f}")' "$started" "$EPOCHREALTIME")
grep -v '^RESET XCHECK ' "$WORK/simulation.log"
echo "variant $VARIANT, compile and simulation $elapsed s, logs in $WORK"
(( status == 124 )) && cannot_run "simulation timed out after $SIM_TIMEOUT s"
(( status != 0 )) && cannot_run "vvp exit status $status"

# ============================================================================
# Verdict
# ============================================================================
# The bench's verdict is repeated as the last line of the output
verdicts=$(grep -c '^RESET XCHECK \(PASS\|FAIL\)' "$WORK/simulation.log")
(( verdicts == 1 )) || cannot_run "$verdicts verdict lines in $WORK/simulation.log"
verdict=$(grep '^RESET XCHECK \(PASS\|FAIL\)' "$WORK/simulation.log")
case $verdict in
  "RESET XCHECK PASS")   echo "$verdict"; exit 0 ;;
  "RESET XCHECK FAIL "*) echo "$verdict"; exit 1 ;;
  *)                     cannot_run "verdict line not parsed: $verdict" ;;
esac
