#!/bin/bash
# check_base_sha1.sh LIST FOLDER
# Holds each database named in LIST to the first digits of its SHA-1 there.
# A missing list, database or line that does not read fails.
set -u
list=$1; dir=$2
[ -f "$list" ] || { echo "base-check: FAIL, no list $list"; exit 1; }
status=0; count=0
while read -r name want rest; do
    case "$name" in ''|'#'*) continue ;; esac
    if [ -z "$want" ] || [ -n "$rest" ]; then
        echo "base-check: FAIL, unread line: $name $want $rest"; status=1; continue
    fi
    if [ ! -f "$dir/$name" ]; then
        echo "base-check: FAIL, no database $dir/$name"; status=1; continue
    fi
    got=$(sha1sum "$dir/$name" | cut -c1-${#want})
    count=$((count + 1))
    if [ "$got" = "$want" ]; then
        echo "base-check: $name $got equals release 1.2"
    else
        echo "base-check: MISS $name $got, release 1.2 has $want"; status=1
    fi
done < "$list"
[ $count -gt 0 ] || { echo "base-check: FAIL, no database listed"; exit 1; }
if [ $status -eq 0 ]; then echo "base-check: PASS, $count databases equal release 1.2's"
else echo "base-check: FAIL, the base is not release 1.2's layout"; fi
exit $status
