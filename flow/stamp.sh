#!/bin/sh
# stamp.sh STAMP "SECTIONS" FILE...
# The stamp holds a digest of the files, of the named sections of setup.tcl, of the run settings and
# of the tools' releases.
# It is rewritten only when that digest changes, so that make redoes a stage when the content of its
# inputs changes and not when their dates do.
set -e
stamp=$1
sections=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp.sh: missing input $file" >&2
            exit 1
        fi
        printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    awk -v keep=" $sections " '
        /^# [A-Z][A-Z ]*$/ { section = substr($0, 3); gsub(/ /, "_", section); next }
        section == "" || index(keep, " " section " ") { print }
    ' flow/leman_fpu/setup.tcl
    echo "LANES=$LANES NUM_THREADS=$NUM_THREADS"
    # The tools are inputs too: a new machine with another release redoes every stage.
    echo "openroad $(${OPENROAD:-openroad} -version 2>&1 | head -1)"
    echo "yosys $(${YOSYS:-yosys} -V 2>&1 | head -1)"
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
