#!/usr/bin/env bash
# stage.sh STAMPS STAGE PREVIOUS INPUT... -- COMMAND...
# Runs COMMAND unless the hash of the previous stage's stamp, the inputs and
# STAGE_SETTINGS equals the stage's own stamp. Inputs count by their path
# below the project and their content, so that a checkout elsewhere keeps its
# stamps. An input written FILE#SECTION
# counts the file's common head, up to its first stage heading, and the
# section headed '# SECTION'.
set -euo pipefail

stamps=$1
stage=$2
previous=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift

content() {
    local input=$1
    if [[ $input == *#* ]]; then
        local file=${input%%#*} section=${input#*#}
        awk -v section="# $section" '
            /^# (SYNTHESIS|FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING|FINISHING)$/ { head_done = 1; inside = ($0 == section) }
            !head_done || inside' "$file"
    else
        cat "$input"
    fi
}

hash=$(
    {
        [[ -n $previous ]] && cat "$stamps/$previous"
        for input in "${inputs[@]}"; do
            echo "== ${input#"$PWD"/}"
            content "$input"
        done
        echo "== settings ${STAGE_SETTINGS:-}"
    } | sha256sum | cut -c1-16
)

mkdir -p "$stamps"
if [[ -f $stamps/$stage && $(cat "$stamps/$stage") == "$hash" ]]; then
    echo "$stage: inputs unchanged ($hash), kept"
    exit 0
fi

rm -f "$stamps/$stage"
"$@"
echo "$hash" > "$stamps/$stage"
