#!/usr/bin/env bash
# ==========================================================================
# check_views.sh : every hand-off view read back by the tools
# ==========================================================================
# usage: check_views.sh HANDOFF_DIR
set -u
scripts=$(cd "$(dirname "$0")" && pwd)
dir=${1:?usage: check_views.sh HANDOFF_DIR}
dir=$(cd "$dir" && pwd) || exit 1
logs=$dir/logs/check
threads=${HANDOFF_THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failed=

note_failure() {
    echo "check_views: FAIL: $1"
    failed="$failed $2"
}

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------
views="rast_top.gds rast_top.v rast_top.spef rast_top_func.sdc rast_top_shift.sdc
       rast_part.gds rast_part.v rast_part.spef rast_part_func.sdc rast_part_shift.sdc
       rast_part.lef rast_part_slow.lib rast_part_typ.lib rast_part_fast.lib
       cells/restricted_cells.txt cells/withdrawn.txt
       cells/rast_top_netlist.txt cells/rast_top_database.txt
       cells/rast_part_netlist.txt cells/rast_part_database.txt"
for view in $views; do
    if [ ! -s "$dir/$view" ]; then
        note_failure "missing view $view" "$view"
    fi
done

# The SDC must read without the sign-off command installed.
for sdc in "$dir"/rast_*_func.sdc "$dir"/rast_*_shift.sdc; do
    [ -s "$sdc" ] || continue
    if grep -n -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|/opt/signoff' "$sdc"; then
        note_failure "$(basename "$sdc") needs the sign-off command's Tcl" "$(basename "$sdc")"
    fi
done

# Each model must be written at its own corner: the kit's SS, TT and FF
# nominal voltage and temperature.
for pair in slow:SS typ:TT fast:FF; do
    view=$dir/rast_part_${pair%:*}.lib
    kit=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${pair#*:}_nldm_220123.lib
    [ -s "$view" ] || continue
    for attribute in nom_voltage nom_temperature; do
        written=$(awk -F'[:;]' -v key=$attribute '$1 ~ "^ *" key " *$" {print $2 + 0; exit}' "$view")
        expected=$(awk -F'[:;]' -v key=$attribute '$1 ~ "^ *" key " *$" {print $2 + 0; exit}' "$kit")
        if [ -z "$written" ] || [ "$written" != "$expected" ]; then
            note_failure "$(basename "$view") has $attribute '$written', the kit's ${pair#*:} $expected" "$(basename "$view")"
        fi
    done
done

# The cell-list reports must hold zero withdrawn cells and a passing count.
for report in "$dir"/cells/rast_*_netlist.txt "$dir"/cells/rast_*_database.txt; do
    [ -s "$report" ] || continue
    if ! grep -q -E '^  withdrawn cells +0$' "$report" || ! grep -q -x 'COUNT_CELLS PASS' "$report"; then
        note_failure "$(basename "$report") does not pass" "$(basename "$report")"
    fi
done

# --------------------------------------------------------------------------
# Tool sessions
# --------------------------------------------------------------------------
session() {
    local name=$1
    shift
    "$scripts/run_clean.sh" "$logs/$name.log" "$@" || failed="$failed $name"
}

session physical "read_physical: abstract and models read" \
    env VIEW_DIR="$dir" openroad -threads "$threads" -no_init -no_splash -exit "$scripts/read_physical.tcl"

session gds_part "read_gds: $dir/rast_part.gds read" \
    klayout -b -rd gds="$dir/rast_part.gds" -rd top=rast_part -rd lef="$dir/rast_part.lef" -r "$scripts/read_gds.py"
session gds_top "read_gds: $dir/rast_top.gds read" \
    klayout -b -rd gds="$dir/rast_top.gds" -rd top=rast_top -rd part_gds="$dir/rast_part.gds" -r "$scripts/read_gds.py"

sram=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
for level in rast_part rast_top; do
    if [ $level = rast_top ]; then macros=$dir/rast_part_slow.lib; else macros=$sram; fi
    for mode in func shift; do
        session timing_${level}_$mode "read_timing: $level $mode read" \
            env LEVEL=$level MODE=$mode NETLIST="$dir/$level.v" SPEF="$dir/$level.spef" \
                SDC="$dir/${level}_$mode.sdc" MACRO_LIBS="$macros" \
            sta -threads "$threads" -no_init -no_splash -exit "$scripts/read_timing.tcl"
    done
done

echo "check_views: failed:${failed:- none}"
test -z "$failed"
