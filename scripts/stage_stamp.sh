#!/bin/bash
# ------------------------------------------------------------------------------
# stage_stamp.sh : content stamps of a stage's inputs
# ------------------------------------------------------------------------------
# stage_stamp.sh check|write OUTPUT INPUT...
# check passes when OUTPUT exists and its stamp holds the SHA-1 of every
# input as they are now; write records them after the stage has run.
set -eu
action=$1; output=$2; shift 2
stamp=$output.stamp
for input in "$@"; do
    [ -f "$input" ] || { echo "stamp: no input $input"; exit 2; }
done
current=$(sha1sum "$@" | cut -d" " -f1)
case $action in
    check)
        [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ] ;;
    write)
        echo "$current" > "$stamp" ;;
    *)
        echo "stamp: unknown action $action"; exit 2 ;;
esac
