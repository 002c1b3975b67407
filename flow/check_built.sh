#!/bin/sh
# check_built.sh BUILD_DIR STAGE...
# Each stage's recipe copies the stamp that it ran against to STAGE.built when it succeeds. The
# database in BUILD_DIR is the one that this checkout's make would build only if, for every stage,
# that record equals the stamp as it stands now. A stage run by hand, at other settings, from another
# checkout or copied in from another build folder fails here. Prints one line per stage; exit 1 on
# any mismatch or missing record.
set -e
dir=$1
shift
status=0
for stage in "$@"; do
    if [ ! -f "$dir/$stage.hash" ] || [ ! -f "$dir/$stage.built" ]; then
        echo "check_built: $stage: no stamp or no record of its run in $dir" >&2
        status=1
    elif cmp -s "$dir/$stage.hash" "$dir/$stage.built"; then
        echo "check_built: $stage: built from this checkout's inputs ($(sha256sum < "$dir/$stage.built" | cut -c1-12))"
    else
        echo "check_built: $stage: built from other inputs or settings than this checkout's:" >&2
        diff "$dir/$stage.built" "$dir/$stage.hash" | head -20 >&2 || true
        status=1
    fi
done
exit $status
