#!/usr/bin/env bash
# ==============================================================================
# handoff_views.sh : abstract, timing models or constraints of a level
# ==============================================================================
# handoff_views.sh views|constraints LEVEL DATABASE SPEF OUT WORK
set -euo pipefail

step=$1
level=$2
database=$3
spef=$4
out=$5
work=$6
mkdir -p "$out" "$work"

# ------------------------------------------------------------------ work folder
# The view scripts read STAGE.odb and STAGE.spef from the build folder that
# the environment names, and write into its views folder. Links in the work
# folder stand in for that build folder, so that the final databases are
# only read.
stage=$([[ $level == ats_top ]] && echo 6_final || echo 11_final)
ln -sfn "$(realpath "$database")" "$work/$stage.odb"
ln -sfn "$(realpath "$spef")" "$work/$stage.spef"
export LEVEL=$level BUILD_DIR=$work TOP_BUILD=$work

case $step in

  # ---------------------------------------------------------------- abstract and models
  # One openroad session a corner, without the boundary driver
  views)
    if [[ $level == ats_top ]]; then
      for corner in slow typical fast; do
        echo "views: $corner"
        CORNER=$corner openroad -no_init -exit "$TOP_FLOW/views.tcl"
      done
    else
      scripts/views.sh openroad
    fi
    cp "$work/views/$level.lef" "$out/$level.lef"
    scripts/handoff_header.sh "$out/$level.lef" "abstract of $level"
    for corner in slow typical fast; do
      cp "$work/views/${level}_$corner.lib" "$out/${level}_$corner.lib"
      scripts/handoff_header.sh "$out/${level}_$corner.lib" "timing model of $level, mode func, corner $corner"
    done
    ;;

  # ---------------------------------------------------------------- constraints
  constraints)
    for mode in func shift; do
      echo "constraints: $mode"
      MODE=$mode SDC=$out/${level}_$mode.sdc openroad -no_init -exit scripts/handoff_sdc.tcl
      scripts/handoff_header.sh "$out/${level}_$mode.sdc" "constraints of $level, mode $mode"
    done
    ;;

  *)
    echo "handoff_views: unknown step $step" >&2
    exit 1
    ;;
esac
