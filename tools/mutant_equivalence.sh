#!/bin/sh
# Equivalence of a mutated RTL copy with the RTL, from the reset on:
#   tools/mutant_equivalence.sh PATCH TOP CLOCKS RESETS [CONSTANTS]
# for example tools/mutant_equivalence.sh tests/mutants/97_values_left_bit6.patch fpn_map_decoder clk rst=1
# CLOCKS is a comma list of clock inputs, RESETS and CONSTANTS comma lists of input=level.
# Exits with the checker's code, so only 0 is a proof. BUILD, THREADS and BUDGET may be set.
set -e

if [ $# -lt 4 ]; then
    sed -n '2,7p' "$0"
    exit 4
fi
patch_file=$1
top=$2
clocks=$3
resets=$4
constants=${5:-}
threads=${THREADS:-4}
budget=${BUDGET:-1800}

root=$(pwd)
kit=$(realpath "${BUILD:-build}/kit")
name=$(basename "$patch_file" .patch)
# The checker refuses paths through links, so the job runs in the real build folder.
work=$(realpath "${BUILD:-build}")/mutants/$name.$top
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libs="$(ls "$kit"/asap7sc7p5t_*_SS_* | sort) $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib"

rm -rf "$work"
mkdir -p "$work/source" "$work/ref" "$work/net"

# Mutated copy
cp -r rtl "$work/source/rtl"
(cd "$work/source" && patch -p1 -s < "$root/$patch_file")
mutated=""
for file in $rtl_files; do
    mutated="$mutated $work/source/$file"
done

# Reference from the RTL as committed, netlist from the mutated copy
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) --threads "$threads" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl_files > "$work/ref/ref.log" 2>&1 \
    || { tail -20 "$work/ref/ref.log"; exit 5; }
gatesyn tools/mutant_synth.tcl threads "$threads" kit "$kit" top "$top" files "$mutated" out "$work/synth" \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }
cp "$work/synth/$top.v" "$work/net/"
cp -r "$work/synth/stages" "$work/stages"

# Job
quote_list() {
    echo "$1" | tr ',' '\n' | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g'
}
level_map() {
    echo "$1" | tr ',' '\n' | sed 's/=/: /' | paste -sd, - | sed 's/,/, /g'
}
liberty=$(quote_list "$(echo $libs | tr ' ' ',')")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$(quote_list "$clocks")|" \
    -e "s|@RESETS@|$(level_map "$resets")|" -e "s|@CONSTANTS@|$(level_map "$constants")|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/mutant_job.yaml > "$work/job.yaml"
# One clock needs neither the crossing nor the control rule keys, and no constants, no map.
case "$clocks" in
    *,*) ;;
    *) sed -i -e '/^control_rule:/d' -e '/^crossings:/d' "$work/job.yaml" ;;
esac
[ -n "$constants" ] || sed -i '/^constants:/d' "$work/job.yaml"

# Proof
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E "Verdict" "$work/run.log" | tail -1
echo "$name: eqcheck exit $status"
exit $status
