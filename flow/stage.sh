#!/bin/sh
# Runs one stage of the platform flow when the content of its inputs has changed.
#
#   flow/stage.sh RESULTS NAME PREVIOUS 'CLEAN COMMAND' 'RUN COMMAND' INPUT...
#
# The stage's digest is the SHA-256 of the previous stage's digest and of the name and
# content of every input. It is kept in RESULTS/NAME.digest once the run command succeeds;
# a stage whose digest is unchanged is not run again, whatever the files' dates. A changed
# digest cleans the stage first, so the platform's makefile rebuilds it from the stage before.
set -eu
results=$1
name=$2
previous=$3
clean=$4
run=$5
shift 5

mkdir -p "$results"
if [ -n "$previous" ]; then
    if [ ! -f "$results/$previous.digest" ]; then
        echo "stage $name: stage $previous has no digest, so it has not been built" >&2
        exit 1
    fi
    previous_digest=$(cat "$results/$previous.digest")
else
    previous_digest=none
fi

digest=$( {
    echo "$previous_digest"
    for input in "$@"; do
        if [ ! -f "$input" ]; then
            echo "stage $name: input $input is missing" >&2
            exit 1
        fi
        echo "$input"
        sha256sum < "$input"
    done
} | sha256sum | cut -c1-64)

if [ -f "$results/$name.digest" ] && [ "$(cat "$results/$name.digest")" = "$digest" ]; then
    echo "stage $name: inputs unchanged ($digest), not run"
    exit 0
fi

echo "stage $name: inputs changed, cleaning and running"
rm -f "$results/$name.digest"
sh -c "$clean"
sh -c "$run"
echo "$digest" > "$results/$name.digest"
