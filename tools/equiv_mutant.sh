#!/bin/bash
# Equivalence of a mutated copy of a block with its RTL, both from a reset
# held for three ticks of clk, with scan_en at 0 and the registers free.
# Exits as eqcheck does: 0 equivalent, 1 not equivalent, 2 no answer.
set -eo pipefail

threads=1
budget=1800
while [ $# -gt 0 ]; do
  case $1 in
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    --lib) lib=$2 ;;
    --work) work=$2 ;;
    --top) top=$2 ;;
    --reset) reset=$2 ;;
    --rtl) rtl=$2 ;;
    --mutant) mutant=$2 ;;
    *) echo "equiv_mutant.sh: unknown argument $1" >&2; exit 4 ;;
  esac
  shift 2
done

# eqcheck refuses a folder behind a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top "$top" --lib "$lib" -o "$work/in/reference.v" $rtl > "$work/reference.log" 2>&1
gatesyn --top "$top" --lib "$lib" --threads "$threads" --same-polarity --registers keep \
  -o "$work/in/mutant.v" $mutant > "$work/synthesis.log" 2>&1

# Every core reset is released by a synchronizer, one clock-to-output after
# an edge, so an edge never meets the end of a clear (race: hold). With
# race: free the tile's run for mutant 30 failed on such an edge alone.
cat > "$work/job.yaml" <<END
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
registers: free
mode: reset
reset: {$reset: 0}
reset_cycles: 3
race: hold
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
END

cd "$work"
exec eqcheck --config job.yaml > run.log 2>&1
