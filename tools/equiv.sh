#!/bin/bash
set -euo pipefail

here=$(dirname "$(realpath "$0")")
top= netlist= work= stages= scan=0 budget=3600 threads=4
libraries=() clocks=() parameters=() sources=()
while [ $# -gt 0 ]; do
    case $1 in
        -top) top=$2; shift 2 ;;
        -netlist) netlist=$2; shift 2 ;;
        -work) work=$2; shift 2 ;;
        -stages) stages=$2; shift 2 ;;
        -lib) libraries+=("$(realpath "$2")"); shift 2 ;;
        -clock) clocks+=("$2"); shift 2 ;;
        -parameter) parameters+=(-G "$2"); shift 2 ;;
        -scan) scan=1; shift ;;
        -budget) budget=$2; shift 2 ;;
        -threads) threads=$2; shift 2 ;;
        *) sources+=("$1"); shift ;;
    esac
done
[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$work" ] || { echo "equiv.sh: -top, -netlist and -work are required" >&2; exit 2; }

# the checker refuses paths through links and inputs beside its job, so it runs
# in the resolved folder with every input one level below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# reference, without the scan outputs that layout rewires
library_words=()
for library in "${libraries[@]}"; do library_words+=(--lib "$library"); done
remove=()
[ $scan = 1 ] && remove=(--remove-port scan_out)
gatesyn ref --top "$top" "${library_words[@]}" "${parameters[@]}" "${remove[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}"

if [ $scan = 1 ]; then
    python3 "$here/drop_ports.py" "$netlist" "$work/in/netlist.v" scan_out
else
    cp "$netlist" "$work/in/netlist.v"
fi

hints=
if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

constants=
[ $scan = 1 ] && constants="constants: {scan_en: 0}"
quoted() { local out= item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBRARIES@|$(quoted "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$here/equiv.yaml" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s" | tee "$work/result.txt"
exit $status
