#!/usr/bin/env bash
# Checks the hand-off sources or views of each level, and writes the list of views
#
#   handoff_list.sh sources RUN LEVEL=DATABASE ...
#   handoff_list.sh views RUN LIST LEVEL=DATABASE ...

set -euo pipefail

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# A file that is present and not empty, holding the line that marks its kind
require() {
  local file=$1 what=$2 marker=${3:-}
  [[ -s $file ]] || fail "$what $file is missing or empty"
  if [[ -n $marker ]] && ! grep -q -m1 -E "$marker" "$file"; then
    fail "$what $file has no line matching '$marker'"
  fi
}

digest() {
  sha256sum "$1" | cut -d' ' -f1
}

check_sources() {
  local level=$1 stem=$2
  require "$stem.odb" "$level source database"
  require "$stem.gds" "$level source GDS"
  require "$stem.v" "$level source netlist" "^module $level "
  require "$stem.spef" "$level source SPEF" "^\*DESIGN \"$level\""
}

# One CSV row; the source is given by its real path, so a linked build folder shows the run behind it
row() {
  local level=$1 view=$2 condition=$3 path=$4 source=$5 note=${6:-}
  printf '%s,%s,%s,%s,%s,%s,%s,%s,"%s"\n' "$run" "$level" "$view" "$condition" "$path" "$(digest "$path")" \
    "$(realpath "$source")" "$(digest "$source")" "$note"
}

list_level() {
  local level=$1 stem=$2
  local dir=$HANDOFF_DIR/$level

  local blocks_name=HANDOFF_BLOCKS_$level gds_note
  require "$dir/$level.gds" "$level GDS"
  gds_note=$("$HANDOFF_PYTHON" "$(dirname "$0")/handoff_gds.py" "$dir/$level.gds" "$level" ${!blocks_name:-}) || exit 1
  row "$level" gds "" "$dir/$level.gds" "$stem.gds" "$gds_note"

  require "$dir/$level.lef" "$level LEF" "^MACRO $level\$"
  grep -q -x "  PIN VDD" "$dir/$level.lef" && grep -q -x "  PIN VSS" "$dir/$level.lef" ||
    fail "$dir/$level.lef has no supply pin VDD or VSS"
  row "$level" lef "" "$dir/$level.lef" "$stem.odb" "abstract with supply pins VDD and VSS"

  require "$dir/$level.v" "$level netlist" "^module $level "
  row "$level" netlist "" "$dir/$level.v" "$stem.v" "the flow's final netlist, physical-only cells removed"

  require "$dir/${level}_power.v" "$level netlist with supply pins" "^module $level "
  grep -q -m1 -E '\.VDD\(' "$dir/${level}_power.v" || fail "$dir/${level}_power.v connects no VDD pin"
  row "$level" netlist_power "" "$dir/${level}_power.v" "$stem.odb" "every placed cell, with VDD and VSS"

  local mode
  for mode in $HANDOFF_MODES; do
    require "$dir/${level}_$mode.sdc" "$level $mode SDC" "^create_clock "
    row "$level" sdc "$mode" "$dir/${level}_$mode.sdc" "$stem.odb" \
      "constraints/${level}_$mode.sdc with the reference registers of its budgets resolved"
  done

  require "$dir/$level.spef" "$level SPEF" "^\*DESIGN \"$level\""
  row "$level" spef "${HANDOFF_CORNERS// / and }" "$dir/$level.spef" "$stem.spef" \
    "one extraction corner: the platform's rcx_patterns.rules has a single model, so every corner reads this file"

  local corner note_name=HANDOFF_LIBERTY_NOTE_$level
  local liberty_note=${!note_name:-}
  for corner in $HANDOFF_CORNERS; do
    require "$dir/${level}_$corner.lib" "$level $corner Liberty" "^ *cell *\\(\"?$level\"?\\)"
    row "$level" liberty "$corner" "$dir/${level}_$corner.lib" "$stem.odb" "${liberty_note//CORNER/$corner}"
  done
}

action=$1 run=$2
shift 2
[[ $run =~ ^[A-Za-z0-9_.-]+$ ]] || fail "run name '$run' must be letters, digits, '.', '_' or '-'"
case $action in
  sources)
    for pair in "$@"; do
      check_sources "${pair%%=*}" "${pair#*=}"
    done
    ;;
  views)
    list=$1
    shift
    rm -f "$list"
    trap 'rm -f "$list.new"' EXIT
    {
      echo "run,level,view,condition,path,sha256,source,source_sha256,note"
      for pair in "$@"; do
        check_sources "${pair%%=*}" "${pair#*=}"
        list_level "${pair%%=*}" "${pair#*=}"
      done
    } > "$list.new"
    mv "$list.new" "$list"
    echo "handoff: $(($(wc -l < "$list") - 1)) views of run $run listed in $list"
    ;;
  *)
    fail "unknown action '$action'"
    ;;
esac
